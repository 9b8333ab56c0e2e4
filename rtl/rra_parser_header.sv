// Header store of the parser. The first 44 MPDU bytes (the longest MAC header
// plus the security header) are kept in eleven clock-gated words, and the
// fields, nonce and AAD are decoded from them while the frame's first words
// go out.

module rra_parser_header (
  input logic clk,
  input logic scan_en,

  input logic store,
  input logic [3:0] store_index,
  input logic [31:0] store_data,

  // Multi-link address substitution, settled before the prefix words
  input logic multi_link,
  input logic [47:0] station_mld,
  input logic [47:0] ap_mld,

  // Layout, valid from the cycle after word 0 is stored
  output logic [15:0] frame_control,
  output logic data_frame,
  output logic secured,
  output logic qos,
  output logic [5:0] header_length,
  output logic [5:0] body_offset,

  // Fields, valid once every header word is stored
  output logic [47:0] address1,
  output logic [47:0] address2,
  output logic direction,
  output logic group,
  output logic [3:0] tid,
  output logic amsdu,
  output logic more_fragments,
  output logic [3:0] fragment,
  output logic [11:0] sequence_number,
  output logic ext_iv,
  output logic [1:0] key_id,
  output logic [47:0] pn,
  output logic [4:0] aad_length,
  output logic [127:0] ccmp_nonce,
  output logic [127:0] gcmp_nonce,
  output logic [255:0] aad
);

  localparam int WORDS = 11;

  // Word store
  wire [32*WORDS-1:0] stored;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic gated_clk;
    logic [31:0] value;

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(store & (store_index == 4'(w))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= store_data;
    end

    assign stored[32 * w +: 32] = value;
  end

  logic [7:0] bytes [4 * WORDS];

  always_comb begin
    for (int b = 0; b < 4 * WORDS; b++) begin
      bytes[b] = stored[8 * b +: 8];
    end
  end

  // Frame control and header layout
  logic control_frame;
  logic to_ds;
  logic from_ds;
  logic order;
  logic protected_frame;
  logic address4;
  logic ht_control;

  assign frame_control = {bytes[1], bytes[0]};
  assign data_frame = (frame_control[3:2] == 2'b10);
  assign control_frame = (frame_control[3:2] == 2'b01);
  assign to_ds = frame_control[8];
  assign from_ds = frame_control[9];
  assign protected_frame = frame_control[14];
  assign order = frame_control[15];

  assign address4 = to_ds & from_ds;
  assign qos = data_frame & frame_control[7];
  assign ht_control = qos & order;
  assign secured = data_frame & protected_frame;

  assign header_length = 6'd24 + (address4 ? 6'd6 : 6'd0) + (qos ? 6'd2 : 6'd0) + (ht_control ? 6'd4 : 6'd0);
  assign body_offset = header_length + (secured ? 6'd8 : 6'd0);

  // Addresses
  assign address1 = {bytes[9], bytes[8], bytes[7], bytes[6], bytes[5], bytes[4]};
  assign address2 = {bytes[15], bytes[14], bytes[13], bytes[12], bytes[11], bytes[10]};

  // The station is the peer that is not the AP: address 1 on downlink only
  assign direction = from_ds & ~to_ds;

  assign group = bytes[4][0];

  // Sequence control
  // A control frame has none, and its bytes 22 and 23 carry other fields (a
  // Block Ack bitmap, for example). Its fragment number, sequence number and
  // More Fragments are taken as 0 to keep it out of the fragment joiner.
  assign fragment = control_frame ? 4'd0 : bytes[22][3:0];
  assign sequence_number = control_frame ? 12'd0 : {bytes[23], bytes[22][7:4]};
  assign more_fragments = ~control_frame & frame_control[10];

  // QoS control, after address 4 when present
  logic [7:0] qos_control;

  assign qos_control = address4 ? bytes[30] : bytes[24];
  assign tid = qos ? qos_control[3:0] : 4'd0;
  assign amsdu = qos & qos_control[7];

  // Security header at the end of the MAC header
  logic [7:0] security [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      case (header_length)
        6'd26: security[b] = bytes[26 + b];
        6'd30: security[b] = bytes[30 + b];
        6'd32: security[b] = bytes[32 + b];
        6'd36: security[b] = bytes[36 + b];
        default: security[b] = bytes[24 + b];
      endcase
    end
  end

  assign ext_iv = security[3][5];
  assign key_id = security[3][7:6];
  assign pn = {security[7], security[6], security[5], security[4], security[1], security[0]};

  // Multi-link substitution
  // Between two MLDs the nonce and AAD carry MLD addresses in place of the
  // link addresses, and only with exactly one DS bit set. The caller clears
  // multi_link for group frames and frames without a station.
  logic [47:0] address3;
  logic [47:0] nonce_address;
  logic [47:0] aad_address1;
  logic [47:0] aad_address2;
  logic [47:0] aad_address3;

  assign address3 = {bytes[21], bytes[20], bytes[19], bytes[18], bytes[17], bytes[16]};

  always_comb begin
    nonce_address = address2;
    aad_address1 = address1;
    aad_address2 = address2;
    aad_address3 = address3;
    if (multi_link & to_ds & ~from_ds) begin
      nonce_address = station_mld;
      aad_address1 = ap_mld;
      aad_address2 = station_mld;
      if (address3 == address1) begin
        aad_address3 = ap_mld;
      end
    end else if (multi_link & direction) begin
      nonce_address = ap_mld;
      aad_address1 = station_mld;
      aad_address2 = ap_mld;
      if (address3 == address2) begin
        aad_address3 = ap_mld;
      end
    end
  end

  // Nonces, byte 0 in bits 7:0
  assign ccmp_nonce = {24'd0, pn[7:0], pn[15:8], pn[23:16], pn[31:24], pn[39:32], pn[47:40], nonce_address, 4'd0, tid};
  assign gcmp_nonce = {32'd0, pn[7:0], pn[15:8], pn[23:16], pn[31:24], pn[39:32], pn[47:40], nonce_address};

  // AAD
  // Subtype bits 4 to 6 are masked for every data frame, as IEEE Std
  // 802.11-2020 12.5.3.3.3 states, and QoS data only keeps subtype bit 7.
  logic [15:0] aad_control;
  logic [15:0] aad_sequence;
  logic [7:0] aad_qos;
  logic [175:0] aad_fixed;
  logic [47:0] address4_field;

  always_comb begin
    aad_control = frame_control;
    aad_control[6:4] = 3'b000;
    aad_control[11] = 1'b0;
    aad_control[12] = 1'b0;
    aad_control[13] = 1'b0;
    aad_control[14] = 1'b1;
    if (qos) begin
      aad_control[15] = 1'b0;
    end
  end

  assign aad_sequence = {8'd0, 4'd0, bytes[22][3:0]};
  assign aad_qos = {qos_control[7], 3'b000, qos_control[3:0]};
  assign address4_field = {bytes[29], bytes[28], bytes[27], bytes[26], bytes[25], bytes[24]};

  // FC, A1, A2, A3, SC: 22 bytes in every AAD
  assign aad_fixed = {aad_sequence, aad_address3, aad_address2, aad_address1, aad_control};

  always_comb begin
    aad = {80'd0, aad_fixed};
    aad_length = 5'd22;
    if (address4) begin
      aad[223:176] = address4_field;
      aad_length = 5'd28;
      if (qos) begin
        aad[239:224] = {8'd0, aad_qos};
        aad_length = 5'd30;
      end
    end else if (qos) begin
      aad[191:176] = {8'd0, aad_qos};
      aad_length = 5'd24;
    end
  end

endmodule
