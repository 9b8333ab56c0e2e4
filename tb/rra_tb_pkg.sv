// Beats, status words and clear frames for the Gmundena-RRA testbench

package rra_tb_pkg;

  // Stream beats
  typedef struct packed {
    logic user;
    logic last;
    logic [3:0] keep;
    logic [31:0] data;
  } in_beat_t;

  typedef struct packed {
    logic user;
    logic last;
    logic [7:0] keep;
    logic [63:0] data;
  } out_beat_t;

  // Status codes of the output status word
  localparam int STATUS_DECRYPTED = 0;
  localparam int STATUS_CLEAR = 1;
  localparam int STATUS_NO_STATION = 2;
  localparam int STATUS_NO_KEY = 3;
  localparam int STATUS_FCS_ERROR = 4;
  localparam int STATUS_LENGTH_ERROR = 5;
  localparam int STATUS_FORMAT_ERROR = 6;
  localparam int STATUS_MIC_FAIL = 7;
  localparam int STATUS_REPLAY = 8;
  localparam int STATUS_DUPLICATE = 9;
  localparam int STATUS_OLD = 10;
  localparam int STATUS_FRAGMENT_ERROR = 11;

  // Status word fields
  typedef struct {
    int length;
    int status;
    bit reordered;
    bit forced;
    bit unordered;
    bit flushed;
    bit reassembled;
    bit amsdu;
    int subframe;
    bit direction;
    bit station_valid;
    int station;
    int tid;
    int sn;
  } status_t;

  localparam int BIT_REORDERED = 18;
  localparam int BIT_FORCED = 19;
  localparam int BIT_UNORDERED = 20;
  localparam int BIT_FLUSHED = 21;

  function automatic logic [63:0] pack_status(status_t s);
    logic [63:0] word;
    word = '0;
    word[13:0] = s.length[13:0];
    word[17:14] = s.status[3:0];
    word[18] = s.reordered;
    word[19] = s.forced;
    word[20] = s.unordered;
    word[21] = s.flushed;
    word[22] = s.reassembled;
    word[23] = s.amsdu;
    word[29:24] = s.subframe[5:0];
    word[30] = s.direction;
    word[31] = s.station_valid;
    word[38:32] = s.station[6:0];
    word[42:39] = s.tid[3:0];
    word[54:43] = s.sn[11:0];
    return word;
  endfunction

  function automatic status_t unpack_status(logic [63:0] word);
    status_t s;
    s.length = int'(word[13:0]);
    s.status = int'(word[17:14]);
    s.reordered = word[18];
    s.forced = word[19];
    s.unordered = word[20];
    s.flushed = word[21];
    s.reassembled = word[22];
    s.amsdu = word[23];
    s.subframe = int'(word[29:24]);
    s.direction = word[30];
    s.station_valid = word[31];
    s.station = int'(word[38:32]);
    s.tid = int'(word[42:39]);
    s.sn = int'(word[54:43]);
    return s;
  endfunction

  function automatic string status_text(logic [63:0] word);
    status_t s;
    s = unpack_status(word);
    return $sformatf("status %0d length %0d station %0d/%0d dir %0d tid %0d sn %0d flags r%0d f%0d u%0d fl%0d ra%0d a%0d sub %0d",
                     s.status, s.length, s.station_valid, s.station, s.direction, s.tid, s.sn,
                     s.reordered, s.forced, s.unordered, s.flushed, s.reassembled, s.amsdu, s.subframe);
  endfunction

  // Station entry hashing: XOR of the six address bytes, low four bits
  function automatic int station_bucket(logic [47:0] mac);
    logic [7:0] folded;
    folded = mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40];
    return int'(folded[3:0]);
  endfunction

  // A clear data frame built by the bench itself
  typedef struct {
    logic [47:0] station_mac;
    logic [47:0] ap_mac;
    bit downlink;
    bit qos;
    int tid;
    int sn;
    int body_len;
    int seed;
  } frame_spec_t;

  function automatic logic [7:0] body_byte(frame_spec_t f, int index);
    int value;
    value = f.seed * 29 + f.sn * 7 + f.tid * 101 + index * 13 + (index >> 7);
    return value[7:0];
  endfunction

  function automatic int header_length(frame_spec_t f);
    return f.qos ? 26 : 24;
  endfunction

  function automatic int mpdu_length(frame_spec_t f);
    return header_length(f) + f.body_len;
  endfunction

  // MPDU bytes from frame control to the end of the body
  function automatic void mpdu_bytes(frame_spec_t f, ref logic [7:0] bytes[$]);
    logic [47:0] address1;
    logic [47:0] address2;
    logic [47:0] address3;
    bytes.delete();
    address1 = f.downlink ? f.station_mac : f.ap_mac;
    address2 = f.downlink ? f.ap_mac : f.station_mac;
    address3 = f.ap_mac ^ 48'h0000_0000_0100;

    bytes.push_back(f.qos ? 8'h88 : 8'h08);
    bytes.push_back(f.downlink ? 8'h02 : 8'h01);
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    for (int i = 0; i < 6; i++) bytes.push_back(address1[8*i +: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(address2[8*i +: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(address3[8*i +: 8]);
    bytes.push_back({f.sn[3:0], 4'h0});
    bytes.push_back(f.sn[11:4]);
    if (f.qos) begin
      bytes.push_back({4'h0, f.tid[3:0]});
      bytes.push_back(8'h00);
    end
    for (int i = 0; i < f.body_len; i++) bytes.push_back(body_byte(f, i));
  endfunction

  // Input beats of one MPDU: receive descriptor, then the bytes
  function automatic void mpdu_beats(frame_spec_t f, ref in_beat_t beats[$]);
    logic [7:0] bytes[$];
    in_beat_t beat;
    int count;
    mpdu_bytes(f, bytes);
    beats.delete();
    beat = '0;
    beat.keep = 4'hF;
    beat.data = 32'(bytes.size());
    beats.push_back(beat);
    count = bytes.size();
    for (int i = 0; i < count; i += 4) begin
      beat = '0;
      for (int k = 0; k < 4; k++) begin
        if (i + k < count) begin
          beat.data[8*k +: 8] = bytes[i + k];
          beat.keep[k] = 1'b1;
        end
      end
      beat.last = (i + 4 >= count);
      beats.push_back(beat);
    end
  endfunction

  // Output beats of a delivered frame body, after its status word
  function automatic void body_beats(frame_spec_t f, ref out_beat_t beats[$]);
    out_beat_t beat;
    for (int i = 0; i < f.body_len; i += 8) begin
      beat = '0;
      for (int k = 0; k < 8; k++) begin
        if (i + k < f.body_len) begin
          beat.data[8*k +: 8] = body_byte(f, i + k);
          beat.keep[k] = 1'b1;
        end
      end
      beat.last = (i + 8 >= f.body_len);
      beats.push_back(beat);
    end
  endfunction

  // Expected output packet of the bench's own traffic
  class expected_packet;
    out_beat_t beats[$];
    logic [63:0] status_mask;
    int key;
    int sn;
    int mpdu;
    int flush_units;
    string name;

    function new();
      status_mask = '1;
      key = 0;
      sn = 0;
      mpdu = -1;
      flush_units = 0;
      name = "";
    endfunction
  endclass

endpackage
