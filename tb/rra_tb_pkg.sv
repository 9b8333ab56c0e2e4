// Beats, status words and bench-built frames for the Gmundena-RRA testbench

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
  localparam int BIT_REASSEMBLED = 22;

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

  // A data frame built by the bench itself, clear or sealed with CCMP-128
  typedef struct {
    logic [47:0] station_mac;
    logic [47:0] ap_mac;
    bit downlink;
    bit qos;
    int tid;
    int sn;
    int fragment;
    bit more_fragments;
    int msdu_offset;
    int body_len;
    int seed;
    bit ccmp;
    logic [127:0] key;
    logic [47:0] pn;
  } frame_spec_t;

  // AES-128, byte k of a block or key in bits [8k+7:8k]
  localparam logic [7:0] SBOX[256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic logic [7:0] times_two(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // This function and ccmp_seal are kept out of line, because Verilator would
  // otherwise inline a copy with its loops unrolled at every call, and the
  // bench then takes more than half an hour to compile.
  function automatic logic [127:0] aes128_encrypt(logic [127:0] key, logic [127:0] block);
    /*verilator no_inline_task*/
    logic [7:0] round_key[176];
    logic [7:0] state[16];
    logic [7:0] shifted[16];
    logic [7:0] word[4];
    logic [7:0] column[4];
    logic [7:0] rcon;
    logic [127:0] result;

    // Key expansion
    for (int i = 0; i < 16; i++) round_key[i] = key[8*i +: 8];
    rcon = 8'h01;
    for (int i = 4; i < 44; i++) begin
      for (int k = 0; k < 4; k++) word[k] = round_key[4*(i-1) + k];
      if (i % 4 == 0) begin
        for (int k = 0; k < 4; k++) column[k] = SBOX[word[(k + 1) % 4]];
        word = column;
        word[0] ^= rcon;
        rcon = times_two(rcon);
      end
      for (int k = 0; k < 4; k++) round_key[4*i + k] = round_key[4*(i-4) + k] ^ word[k];
    end

    // Rounds
    for (int i = 0; i < 16; i++) state[i] = block[8*i +: 8] ^ round_key[i];
    for (int round = 1; round <= 10; round++) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) shifted[4*c + r] = SBOX[state[4*((c + r) % 4) + r]];
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) column[r] = shifted[4*c + r];
        for (int r = 0; r < 4; r++) begin
          if (round == 10) begin
            state[4*c + r] = column[r];
          end else begin
            state[4*c + r] = times_two(column[r]) ^ times_two(column[(r + 1) % 4]) ^ column[(r + 1) % 4] ^
                             column[(r + 2) % 4] ^ column[(r + 3) % 4];
          end
        end
      end
      for (int i = 0; i < 16; i++) state[i] ^= round_key[16*round + i];
    end
    for (int i = 0; i < 16; i++) result[8*i +: 8] = state[i];
    return result;
  endfunction

  // Bytes from a queue into one block, zero-padded
  function automatic logic [127:0] block_of(ref logic [7:0] bytes[$], input int first);
    logic [127:0] block;
    block = '0;
    for (int k = 0; k < 16 && first + k < bytes.size(); k++) block[8*k +: 8] = bytes[first + k];
    return block;
  endfunction

  // CCMP-128 sealing, CCM with an 8-byte MIC and a 2-byte length field
  function automatic void ccmp_seal(logic [127:0] key, logic [103:0] nonce, ref logic [7:0] aad[$],
                                    ref logic [7:0] body[$], ref logic [7:0] sealed[$]);
    /*verilator no_inline_task*/
    logic [7:0] header[$];
    logic [127:0] mac;
    logic [127:0] counter;
    logic [127:0] stream;
    int length;
    length = body.size();

    // CBC-MAC over B0, the AAD with its length, and the body
    mac = aes128_encrypt(key, {8'(length), 8'(length >> 8), nonce, 8'h59});
    header = '{8'(aad.size() >> 8), 8'(aad.size())};
    foreach (aad[i]) header.push_back(aad[i]);
    for (int i = 0; i < header.size(); i += 16) mac = aes128_encrypt(key, mac ^ block_of(header, i));
    for (int i = 0; i < length; i += 16) mac = aes128_encrypt(key, mac ^ block_of(body, i));

    // Counter mode, block 0 for the MIC
    sealed.delete();
    for (int i = 0; i < length; i += 16) begin
      counter = {8'((i / 16 + 1)), 8'((i / 16 + 1) >> 8), nonce, 8'h01};
      stream = aes128_encrypt(key, counter);
      for (int k = 0; k < 16 && i + k < length; k++) sealed.push_back(body[i + k] ^ stream[8*k +: 8]);
    end
    stream = aes128_encrypt(key, {16'h0000, nonce, 8'h01});
    for (int k = 0; k < 8; k++) sealed.push_back(mac[8*k +: 8] ^ stream[8*k +: 8]);
  endfunction

  // A fragment carries its MSDU's bytes from msdu_offset on
  function automatic logic [7:0] body_byte(frame_spec_t f, int index);
    int value;
    index += f.msdu_offset;
    value = f.seed * 29 + f.sn * 7 + f.tid * 101 + index * 13 + (index >> 7);
    return value[7:0];
  endfunction

  function automatic int header_length(frame_spec_t f);
    return f.qos ? 26 : 24;
  endfunction

  function automatic int mpdu_length(frame_spec_t f);
    return header_length(f) + f.body_len + (f.ccmp ? 16 : 0);
  endfunction

  // MPDU bytes from frame control to the end of the body or MIC
  function automatic void mpdu_bytes(frame_spec_t f, ref logic [7:0] bytes[$]);
    logic [47:0] address1;
    logic [47:0] address2;
    logic [47:0] address3;
    logic [7:0] aad[$];
    logic [7:0] body[$];
    logic [7:0] sealed[$];
    logic [103:0] nonce;
    bytes.delete();
    address1 = f.downlink ? f.station_mac : f.ap_mac;
    address2 = f.downlink ? f.ap_mac : f.station_mac;
    address3 = f.ap_mac ^ 48'h0000_0000_0100;

    bytes.push_back(f.qos ? 8'h88 : 8'h08);
    bytes.push_back({1'b0, f.ccmp, 3'h0, f.more_fragments, f.downlink, !f.downlink});
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    for (int i = 0; i < 6; i++) bytes.push_back(address1[8*i +: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(address2[8*i +: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(address3[8*i +: 8]);
    bytes.push_back({f.sn[3:0], f.fragment[3:0]});
    bytes.push_back(f.sn[11:4]);
    if (f.qos) begin
      bytes.push_back({4'h0, f.tid[3:0]});
      bytes.push_back(8'h00);
    end
    for (int i = 0; i < f.body_len; i++) body.push_back(body_byte(f, i));
    if (!f.ccmp) begin
      foreach (body[i]) bytes.push_back(body[i]);
      return;
    end

    // Security header with ExtIV and key ID 0, then the sealed body. The
    // AAD is the header without its duration and with the SN cleared, as
    // nothing else needs masking in these frames.
    foreach (bytes[i]) if (i != 2 && i != 3) aad.push_back(bytes[i]);
    aad[20] = {4'h0, f.fragment[3:0]};
    aad[21] = 8'h00;
    nonce = {f.pn[7:0], f.pn[15:8], f.pn[23:16], f.pn[31:24], f.pn[39:32], f.pn[47:40], address2,
             f.qos ? {4'h0, f.tid[3:0]} : 8'h00};
    bytes.push_back(f.pn[7:0]);
    bytes.push_back(f.pn[15:8]);
    bytes.push_back(8'h00);
    bytes.push_back(8'h20);
    bytes.push_back(f.pn[23:16]);
    bytes.push_back(f.pn[31:24]);
    bytes.push_back(f.pn[39:32]);
    bytes.push_back(f.pn[47:40]);
    ccmp_seal(f.key, nonce, aad, body, sealed);
    foreach (sealed[i]) bytes.push_back(sealed[i]);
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
    bit seen;
    logic [63:0] seen_status;

    function new();
      status_mask = '1;
      seen = 1'b0;
      key = 0;
      sn = 0;
      mpdu = -1;
      flush_units = 0;
      name = "";
    endfunction
  endclass

endpackage
