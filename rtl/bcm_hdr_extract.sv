// ============================================================================
// bcm_hdr_extract.sv : header parse, descriptor and symmetric hash
// ============================================================================

module bcm_hdr_extract
  import bcm_pkg::*;
(
  input  logic                   clk_i,
  input  logic                   rst_i,
  input  logic                   scan_en_i,

  input  logic                   gb_valid_i,
  input  logic                   gb_first_i,
  input  logic                   gb_last_i,
  input  logic [BEAT_DATA_W-1:0] gb_data_i,
  input  logic [BEAT_KEEP_W-1:0] gb_keep_i,

  output logic                   hx_valid_o,
  output logic                   hx_tcp_o,
  output logic                   hx_syn_o,
  output logic                   hx_fin_o,
  output logic                   hx_ack_flag_o,
  output logic                   hx_pure_ack_o,
  output logic [31:0]            hx_seq_o,
  output logic [31:0]            hx_end_seq_o,
  output logic [31:0]            hx_ack_o,
  output logic                   hx_dir_o,
  output logic [1:0]             hx_bank_o,
  output logic [8:0]             hx_index_o,
  output logic [31:0]            hx_sig_o
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int          FIRST_BYTE  = 12;
  localparam int          LAST_BYTE   = 95;
  localparam int          WINDOW_W    = (LAST_BYTE - FIRST_BYTE + 1) * 8;
  localparam int          BEAT0_W     = BEAT_DATA_W - FIRST_BYTE * 8;
  localparam int          L4_BYTES    = 14;
  localparam int          L4_MIN      = 34;
  localparam int          L4_STEPS    = 13;
  localparam int          ENDPOINT_W  = 144;
  localparam int          KEY_W       = 2 * ENDPOINT_W;
  localparam logic [31:0] CRC32_POLY  = 32'h04C1_1DB7;
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC_6F41;

  // CRC over the fixed-length key as a constant term and one XOR mask for
  // each output bit, most significant key bit first.
  function automatic logic [31:0][KEY_W-1:0] crc_masks(input logic [31:0] poly);
    logic [31:0][KEY_W-1:0] masks;
    logic [KEY_W-1:0]       feedback;
    for (int k = 0; k < 32; k++) begin
      masks[k] = '0;
    end
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback    = masks[31];
      feedback[i] = !feedback[i];
      for (int k = 31; k > 0; k--) begin
        masks[k] = poly[k] ? (masks[k-1] ^ feedback) : masks[k-1];
      end
      masks[0] = feedback;
    end
    return masks;
  endfunction

  function automatic logic [31:0] crc_offset(input logic [31:0] poly);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < KEY_W; i++) begin
      state = state[31] ? ((state << 1) ^ poly) : (state << 1);
    end
    return state;
  endfunction

  localparam logic [31:0][KEY_W-1:0] CRC32_MASKS   = crc_masks(CRC32_POLY);
  localparam logic [31:0][KEY_W-1:0] CRC32C_MASKS  = crc_masks(CRC32C_POLY);
  localparam logic [31:0]            CRC32_OFFSET  = crc_offset(CRC32_POLY);
  localparam logic [31:0]            CRC32C_OFFSET = crc_offset(CRC32C_POLY);

  function automatic logic is_tpid(input logic [15:0] ether_type);
    return ether_type == 16'h8100 || ether_type == 16'h88A8;
  endfunction

  // --------------------------------------------------------------------------
  // Beat index
  // --------------------------------------------------------------------------

  logic [2:0] count_q;
  logic [2:0] beat;

  // Saturates at 7: every field lies in beats 0 to 2, and the length check
  // never needs more than 142 bytes.
  assign beat = gb_first_i ? 3'd0 : count_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      count_q <= 3'd0;
    end else if (gb_valid_i) begin
      count_q <= (beat == 3'd7) ? 3'd7 : beat + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Header window, bytes 12 to 95
  // --------------------------------------------------------------------------

  logic                   beat0_clk;
  logic                   beat1_clk;
  logic                   beat2_clk;
  logic [BEAT0_W-1:0]     beat0_q;
  logic [BEAT_DATA_W-1:0] beat1_q;
  logic [BEAT_DATA_W-1:0] beat2_q;

  bcm_clk_gate u_beat0_gate (
    .clk_i     (clk_i),
    .en_i      (gb_valid_i && beat == 3'd0),
    .test_en_i (scan_en_i),
    .clk_o     (beat0_clk)
  );

  bcm_clk_gate u_beat1_gate (
    .clk_i     (clk_i),
    .en_i      (gb_valid_i && beat == 3'd1),
    .test_en_i (scan_en_i),
    .clk_o     (beat1_clk)
  );

  bcm_clk_gate u_beat2_gate (
    .clk_i     (clk_i),
    .en_i      (gb_valid_i && beat == 3'd2),
    .test_en_i (scan_en_i),
    .clk_o     (beat2_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_q <= gb_data_i[BEAT_DATA_W-1:FIRST_BYTE*8];
  end

  always_ff @(posedge beat1_clk) begin
    beat1_q <= gb_data_i;
  end

  always_ff @(posedge beat2_clk) begin
    beat2_q <= gb_data_i;
  end

  // The parse reads the beat now on gb_data in place of its window register,
  // so a frame of up to three beats is parsed in the cycle of its last beat.
  logic [WINDOW_W-1:0] window;

  assign window[BEAT0_W-1:0] = (beat == 3'd0) ? gb_data_i[BEAT_DATA_W-1:FIRST_BYTE*8] : beat0_q;
  assign window[BEAT0_W+BEAT_DATA_W-1:BEAT0_W] = (beat == 3'd1) ? gb_data_i : beat1_q;
  assign window[WINDOW_W-1:BEAT0_W+BEAT_DATA_W] = (beat == 3'd2) ? gb_data_i : beat2_q;

  function automatic logic [7:0] frame_byte(input logic [WINDOW_W-1:0] bytes, input int index);
    return bytes[(index - FIRST_BYTE) * 8 +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Link layer: up to two VLAN tags
  // --------------------------------------------------------------------------

  logic [15:0] ether_type0;
  logic [15:0] ether_type1;
  logic [15:0] ether_type2;
  logic        one_tag;
  logic        two_tags;
  logic [15:0] ether_type;
  logic [1:0]  tags;
  logic        is_ipv4;
  logic        is_ipv6;

  assign ether_type0 = {frame_byte(window, 12), frame_byte(window, 13)};
  assign ether_type1 = {frame_byte(window, 16), frame_byte(window, 17)};
  assign ether_type2 = {frame_byte(window, 20), frame_byte(window, 21)};
  assign one_tag     = is_tpid(ether_type0);
  assign two_tags    = one_tag && is_tpid(ether_type1);
  assign ether_type  = two_tags ? ether_type2 : (one_tag ? ether_type1 : ether_type0);
  assign tags        = {two_tags, one_tag && !two_tags};
  assign is_ipv4     = ether_type == 16'h0800;
  assign is_ipv6     = ether_type == 16'h86DD;

  // --------------------------------------------------------------------------
  // Network layer
  // --------------------------------------------------------------------------

  logic [7:0] ip [40];

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      case (tags)
        2'd1:    ip[j] = frame_byte(window, 18 + j);
        2'd2:    ip[j] = frame_byte(window, 22 + j);
        default: ip[j] = frame_byte(window, 14 + j);
      endcase
    end
  end

  logic [3:0]  ihl;
  logic [15:0] total_length;
  logic        more_fragments;
  logic [12:0] fragment_offset;
  logic [7:0]  protocol;
  logic [15:0] payload_length;
  logic [7:0]  next_header;
  logic        ipv4_ok;
  logic        ipv6_ok;

  assign ihl             = ip[0][3:0];
  assign total_length    = {ip[2], ip[3]};
  assign more_fragments  = ip[6][5];
  assign fragment_offset = {ip[6][4:0], ip[7]};
  assign protocol        = ip[9];
  assign payload_length  = {ip[4], ip[5]};
  assign next_header     = ip[6];
  assign ipv4_ok         = is_ipv4 && ihl >= 4'd5 && protocol == 8'd6
                           && !more_fragments && fragment_offset == 13'd0;
  assign ipv6_ok         = is_ipv6 && next_header == 8'd6;

  logic [127:0] src_addr;
  logic [127:0] dst_addr;

  always_comb begin
    src_addr = '0;
    dst_addr = '0;
    if (is_ipv6) begin
      for (int j = 0; j < 16; j++) begin
        src_addr[127 - 8*j -: 8] = ip[8 + j];
        dst_addr[127 - 8*j -: 8] = ip[24 + j];
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        src_addr[31 - 8*j -: 8] = ip[12 + j];
        dst_addr[31 - 8*j -: 8] = ip[16 + j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transport layer
  // --------------------------------------------------------------------------

  // The TCP header starts at byte 34 + 4 * l4_step, where l4_step counts the
  // 32-bit words of VLAN tags and IP header beyond the shortest case.
  logic [3:0] l4_step;
  logic [7:0] l4 [L4_BYTES];

  assign l4_step = {2'b00, tags} + (is_ipv6 ? 4'd5 : ihl - 4'd5);

  always_comb begin
    for (int j = 0; j < L4_BYTES; j++) begin
      l4[j] = '0;
    end
    for (int m = 0; m < L4_STEPS; m++) begin
      if (l4_step == 4'(m)) begin
        for (int j = 0; j < L4_BYTES; j++) begin
          l4[j] = l4[j] | frame_byte(window, L4_MIN + 4*m + j);
        end
      end
    end
  end

  logic [3:0]  data_offset;
  logic [6:0]  header_bytes;
  logic [16:0] payload;
  logic [7:0]  needed_bytes;
  logic [5:0]  last_bytes;
  logic [8:0]  frame_bytes;
  logic        is_tcp;

  assign data_offset  = l4[12][7:4];
  assign header_bytes = (is_ipv6 ? 7'd0 : {1'b0, ihl, 2'b00}) + {1'b0, data_offset, 2'b00};
  assign payload      = {1'b0, is_ipv6 ? payload_length : total_length} - {10'd0, header_bytes};
  assign needed_bytes = 8'(L4_MIN) + {2'b00, l4_step, 2'b00} + {2'b00, data_offset, 2'b00};

  always_comb begin
    last_bytes = '0;
    for (int i = 0; i < BEAT_KEEP_W; i++) begin
      last_bytes = last_bytes + {5'd0, gb_keep_i[i]};
    end
  end

  assign frame_bytes = {1'b0, beat, 5'd0} + {3'd0, last_bytes};
  assign is_tcp      = (ipv4_ok || ipv6_ok) && data_offset >= 4'd5 && !payload[16]
                       && frame_bytes >= {1'b0, needed_bytes};

  // --------------------------------------------------------------------------
  // Stage 1: fields of the frame
  // --------------------------------------------------------------------------

  logic                  fields_clk;
  logic                  fields_valid_q;
  logic [ENDPOINT_W-1:0] src_q;
  logic [ENDPOINT_W-1:0] dst_q;
  logic [31:0]           seq_q;
  logic [31:0]           ack_q;
  logic [15:0]           payload_q;
  logic                  tcp_q;
  logic                  syn_q;
  logic                  fin_q;
  logic                  ack_flag_q;

  bcm_clk_gate u_fields_gate (
    .clk_i     (clk_i),
    .en_i      (gb_valid_i && gb_last_i),
    .test_en_i (scan_en_i),
    .clk_o     (fields_clk)
  );

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      fields_valid_q <= 1'b0;
    end else begin
      fields_valid_q <= gb_valid_i && gb_last_i;
    end
  end

  always_ff @(posedge fields_clk) begin
    src_q      <= {src_addr, l4[0], l4[1]};
    dst_q      <= {dst_addr, l4[2], l4[3]};
    seq_q      <= {l4[4], l4[5], l4[6], l4[7]};
    ack_q      <= {l4[8], l4[9], l4[10], l4[11]};
    payload_q  <= payload[15:0];
    tcp_q      <= is_tcp;
    syn_q      <= l4[13][1];
    fin_q      <= l4[13][0];
    ack_flag_q <= l4[13][4];
  end

  // --------------------------------------------------------------------------
  // Stage 2: key order, hash and descriptor
  // --------------------------------------------------------------------------

  logic             dir;
  logic [KEY_W-1:0] key;
  logic [31:0]      signature;
  logic [10:0]      index_hash;

  assign dir = src_q > dst_q;
  assign key = dir ? {dst_q, src_q} : {src_q, dst_q};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      signature[k] = CRC32_OFFSET[k] ^ (^(key & CRC32_MASKS[k]));
    end
    for (int k = 0; k < 11; k++) begin
      index_hash[k] = CRC32C_OFFSET[k] ^ (^(key & CRC32C_MASKS[k]));
    end
  end

  logic descriptor_clk;

  bcm_clk_gate u_descriptor_gate (
    .clk_i     (clk_i),
    .en_i      (fields_valid_q),
    .test_en_i (scan_en_i),
    .clk_o     (descriptor_clk)
  );

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      hx_valid_o <= 1'b0;
    end else begin
      hx_valid_o <= fields_valid_q;
    end
  end

  always_ff @(posedge descriptor_clk) begin
    hx_tcp_o      <= tcp_q;
    hx_syn_o      <= syn_q;
    hx_fin_o      <= fin_q;
    hx_ack_flag_o <= ack_flag_q;
    hx_pure_ack_o <= tcp_q && payload_q == 16'd0 && !syn_q && !fin_q;
    hx_seq_o      <= seq_q;
    hx_end_seq_o  <= seq_q + {16'd0, payload_q} + {31'd0, syn_q} + {31'd0, fin_q};
    hx_ack_o      <= ack_q;
    hx_dir_o      <= dir;
    hx_bank_o     <= index_hash[1:0];
    hx_index_o    <= index_hash[10:2];
    hx_sig_o      <= signature;
  end

endmodule
