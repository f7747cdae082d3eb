// Register file of the board, the only copy of every setting
//
// Settings are registers in sys_clk that drive the units directly, and every
// write also lands in a block RAM shadow from which all reads are served, so
// no wide read mux is needed. Both the settings and the shadow hold the reset
// values from configuration on, and no later reset changes either.
// The group_clk and fit_clk settings go to their domain through one bus_sync
// each, whenever one of them is written and again whenever the domain leaves
// reset. An access to a domain in reset completes at the normal time with the
// in-reset status, and a write is then kept here and sent later. Settings and
// their domain copies are reset only at configuration, and a sticky flag
// tells the host that sys_clk was reset since.
module config_regs
  import rich_pkg::*;
  import host_pkg::*;
(
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [31:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [7:0]  access_status,
  output logic [31:0] access_rdata,

  input  logic        group_in_reset,
  input  logic        fit_in_reset,
  input  logic        exp_in_reset,
  input  logic        rx_a_lost,
  input  logic        rx_b_lost,
  input  logic [3:0]  link_up,
  input  logic [3:0]  link_eye_found,
  input  logic [3:0]  link_gearing_reversed,

  output mac_pkg::mac_config_t         port_a,
  output logic [15:0]                  flush_cycles,
  output logic [23:0]                  latency_budget,
  output port_b_config_t               port_b,
  output buffer_pkg::buffer_config_t   readout_window,
  output logic [1:0]                   phy_reset,

  input  logic                         group_clk,
  output group_config_t                group_cfg,
  input  logic                         fit_clk,
  output fit_pkg::fit_config_t         fit_cfg,
  output builder_pkg::builder_config_t builder_cfg,
  output seed_pkg::seed_config_t       seed_cfg,
  output logic                         fit_update,
  output logic                         fit_copy_rst,

  output logic        map_we,
  output logic [10:0] map_addr,
  output logic [31:0] map_data,

  output logic              snapshot_request,
  input  logic [2:0]        snapshot_busy,
  input  logic [2:0]        snapshot_failed,
  output logic [2:0]        counter_enable,
  output logic [5:0]        counter_index,
  input  logic [2:0][31:0]  counter_data,

  output logic [3:0]        clear_request,
  input  logic [3:0]        clear_busy,
  output logic [3:0]        hist_enable,
  output logic [10:0]       hist_bin,
  input  logic [3:0][31:0]  hist_data,

  output logic        mdio_command_valid,
  output logic [26:0] mdio_command,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data
);
  localparam mac_pkg::mac_config_t         A  = mac_pkg::MAC_CONFIG_DEFAULT;
  localparam port_b_config_t               B  = PORT_B_CONFIG_DEFAULT;
  localparam buffer_pkg::buffer_config_t   RO = buffer_pkg::BUFFER_CONFIG_DEFAULT;
  localparam group_config_t                G  = GROUP_CONFIG_DEFAULT;
  localparam fit_pkg::fit_config_t         F  = fit_pkg::FIT_CONFIG_DEFAULT;
  localparam builder_pkg::builder_config_t BU = builder_pkg::BUILDER_CONFIG_DEFAULT;
  localparam seed_pkg::seed_config_t       S  = seed_pkg::SEED_CONFIG_DEFAULT;

  // configuration reset
  // The flags rely on their configuration-time value. A later sys_clk reset
  // is held for its settle count with the clock running, so the sticky flag
  // is always set in it.
  logic running, cfg_rst, reset_flag_clear;
  /* verilator lint_off PROCASSINIT */
  logic configured = 1'b0, sys_reset_seen = 1'b0;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) running <= 1'b0;
    else         running <= 1'b1;

  always_ff @(posedge sys_clk) begin
    if (running) configured <= 1'b1;
    if (!running && configured) sys_reset_seen <= 1'b1;
    else if (reset_flag_clear)  sys_reset_seen <= 1'b0;
  end
  /* verilator lint_on PROCASSINIT */

  assign cfg_rst = !configured;

  // setting words, and SCRATCH, which lives in the shadow only
  // A word's index is made of its address bits and a block constant: port A
  // 0 to 9, readout 10 and 11, group_clk 12 to 15, port B 16 to 25, links 26
  // and 27, SCRATCH 31, and fit_clk 32 plus the offset, so that the decode needs no adder. Words in
  // the gaps are never written, and synthesis drops their registers.
  localparam int WORDS = 64;
  localparam logic [5:0] SCRATCH_WORD = 6'd31;
  localparam int KEEP_HITS_WORD = 61;
  localparam int CLOCK_LOSS_WORD = 15;
  localparam int BUDGET_WORD = 40;

  function automatic logic [31:0] reset_word(input int i);
    case (i)
      0:  return 32'(A.src_mac[47:32]);
      1:  return A.src_mac[31:0];
      2:  return A.src_ip;
      3:  return 32'(A.dst_mac[47:32]);
      4:  return A.dst_mac[31:0];
      5:  return A.dst_ip;
      6:  return {A.src_port, A.dst_port};
      7:  return 32'(A.ttl);
      8:  return 32'(mac_pkg::FLUSH_CYCLES_DEFAULT);
      9:  return 32'(mac_pkg::LATENCY_BUDGET_DEFAULT);
      10: return 32'(RO.window_before);
      11: return 32'(RO.window_after);
      12: return 32'(G.window);
      13: return 32'(G.min_hits);
      14: return 32'(G.late_limit);
      15: return 32'(G.clock_loss_limit);
      16: return 32'(B.src_mac[47:32]);
      17: return B.src_mac[31:0];
      18: return B.src_ip;
      19: return 32'(B.register_port);
      20: return 32'(B.readout_mac[47:32]);
      21: return B.readout_mac[31:0];
      22: return B.readout_ip;
      23: return {B.readout_src_port, B.readout_dst_port};
      24: return 32'(B.ttl);
      25: return 32'(B.readout_flush);
      26: return 32'(G.gearing);
      27: return 32'(G.eye_offset);
      32: return 32'(F.band);
      33: return 32'(F.first_band);
      34: return 32'(F.reach);
      35: return 32'(F.outlier_limit);
      36: return 32'(F.residual_limit);
      37: return 32'(F.decision_round);
      40: return 32'(BU.budget);
      41: return 32'(BU.packing_delay);
      48: return 32'(S.max_triplets);
      49: return 32'(S.chord2_min);
      50: return 32'(S.chord2_split);
      51: return 32'(S.chord2_max);
      52: return 32'(S.radius2_min);
      53: return 32'(S.radius2_max);
      54: return 32'(S.center_tolerance);
      55: return 32'(S.min_votes);
      56: return 32'(S.band_low);
      57: return 32'(S.band_high);
      58: return 32'(S.absorb_low);
      59: return 32'(S.absorb_high);
      60: return 32'(S.min_hits);
      61: return 32'(S.keep_hits);
      62: return 32'(S.max_anchors);
      63: return 32'(S.max_anchors_total);
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] word_mask(input int i);
    case (i)
      0, 3, 16, 20:                         return 32'h0000_FFFF;
      7, 24:                                return 32'h0000_00FF;
      8, 10, 11, 12, 14, 15, 19, 25:        return 32'h0000_FFFF;
      9:                                    return 32'h00FF_FFFF;
      13:                                   return 32'h0000_007F;
      32, 33, 40, 41:                       return 32'h0000_FFFF;
      34, 35:                               return 32'h0000_00FF;
      36:                                   return 32'h0000_0FFF;
      26, 37, 62:                           return 32'h0000_0003;
      63:                                   return 32'h0000_000F;
      48, 55:                               return 32'h0000_001F;
      49, 50, 51:                           return 32'h0000_FFFF;
      52, 53:                               return 32'h0000_0FFF;
      54:                                   return 32'h0000_00FF;
      56, 57, 58, 59:                       return 32'h0000_03FF;
      27, 60, 61:                           return 32'h0000_007F;
      default:                              return 32'hFFFF_FFFF;
    endcase
  endfunction

  // word of an address below 0x1000: valid, domain (1 group, 2 fit) and index
  // The index and domain follow from the block alone, and only the valid bit
  // waits for the offset compares.
  function automatic logic [8:0] word_of(input logic [11:2] address);
    logic [5:0] offset, index;
    logic [1:0] domain;
    logic       valid;
    offset = address[7:2];
    index  = {1'b1, offset[4:0]};
    domain = 2'd0;
    valid  = 1'b0;
    case (address[11:8])
      4'h0: begin
        valid = offset == REG_SCRATCH[7:2];
        index = SCRATCH_WORD;
      end
      BLOCK_PORT_A[11:8]: begin
        valid = offset < 6'd10;
        index = {2'b00, offset[3:0]};
      end
      BLOCK_PORT_B[11:8]: begin
        valid = offset < 6'd10;
        index = {2'b01, offset[3:0]};
      end
      BLOCK_READOUT[11:8]: begin
        valid = offset < 6'd2;
        index = {5'b00101, offset[0]};
      end
      BLOCK_GROUP[11:8]: begin
        valid  = offset < 6'd4;
        domain = 2'd1;
        index  = {4'b0011, offset[1:0]};
      end
      BLOCK_LINK[11:8]: begin
        valid  = offset < 6'd2;
        domain = 2'd1;
        index  = {5'b01101, offset[0]};
      end
      BLOCK_FIT[11:8]: begin
        valid  = offset < 6'd6 || offset == 6'd8 || offset == 6'd9 || (offset >= 6'd16 && offset < 6'd32);
        domain = 2'd2;
      end
      default: ;
    endcase
    return {valid, domain, index};
  endfunction

  // setting registers
  logic [31:0] words [WORDS];

  assign port_a = '{
    src_mac: {words[0][15:0], words[1]}, src_ip: words[2],
    dst_mac: {words[3][15:0], words[4]}, dst_ip: words[5],
    src_port: words[6][31:16], dst_port: words[6][15:0], ttl: words[7][7:0]};
  assign flush_cycles   = words[8][15:0];
  assign latency_budget = words[9][23:0];

  assign port_b = '{
    src_mac: {words[16][15:0], words[17]}, src_ip: words[18], register_port: words[19][15:0],
    readout_mac: {words[20][15:0], words[21]}, readout_ip: words[22],
    readout_src_port: words[23][31:16], readout_dst_port: words[23][15:0],
    ttl: words[24][7:0], readout_flush: words[25][15:0]};

  assign readout_window = '{window_before: words[10][15:0], window_after: words[11][15:0]};

  group_config_t                group_fields;
  fit_pkg::fit_config_t         fit_fields;
  builder_pkg::builder_config_t builder_fields;
  seed_pkg::seed_config_t       seed_fields;

  assign group_fields = '{window: words[12][15:0], min_hits: words[13][6:0],
                          late_limit: words[14][15:0], clock_loss_limit: words[15][15:0],
                          gearing: words[26][1:0], eye_offset: words[27][6:0]};
  assign fit_fields = '{band: words[32][15:0], first_band: words[33][15:0], reach: words[34][7:0],
                        outlier_limit: words[35][7:0], residual_limit: words[36][11:0],
                        decision_round: words[37][1:0]};
  assign builder_fields = '{budget: words[40][15:0], packing_delay: words[41][15:0]};
  assign seed_fields = '{max_triplets: words[48][4:0], chord2_min: words[49][15:0],
                         chord2_split: words[50][15:0], chord2_max: words[51][15:0],
                         radius2_min: words[52][11:0], radius2_max: words[53][11:0],
                         center_tolerance: words[54][7:0], min_votes: words[55][4:0],
                         band_low: words[56][9:0], band_high: words[57][9:0],
                         absorb_low: words[58][9:0], absorb_high: words[59][9:0],
                         min_hits: words[60][6:0], keep_hits: words[61][6:0],
                         max_anchors: words[62][1:0], max_anchors_total: words[63][3:0]};

  // access sequence
  //
  // The access is taken in IDLE and runs steps 0 to 5: decode in 0 and 1,
  // its effect in 2 (a word write in 4), the shadow read in 2 to 4, the
  // counter snapshot read in 2 to 4 (select, partial OR, joined word), and
  // the answer in 5.
  typedef enum logic [1:0] {IDLE, RUN, SNAPSHOT, FINISH} state_t;
  typedef enum logic [2:0] {KIND_NONE, KIND_WORD, KIND_CONTROL, KIND_MAP, KIND_COUNTER, KIND_HIST} kind_t;

  state_t      state;
  logic [2:0]  step;
  logic [31:0] addr, wdata;
  logic        write;

  // The counter and histogram read index are copies of the address, loaded
  // in every idle cycle, so that the address itself stays next to the decode
  // instead of being pulled over to the counters.
  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      counter_index <= '0;
      hist_bin      <= '0;
    end else if (state == IDLE) begin
      counter_index <= access_addr[7:2];
      hist_bin      <= access_addr[12:2];
    end

  // first decode step, from the latched address
  logic [8:0] word_found;
  logic       aligned, low_block, hist_block, counter_block;
  logic       map_range, control_range, counter_range;
  logic [3:0] hist_range;

  assign word_found = word_of(addr[11:2]);
  assign aligned    = addr[1:0] == 2'b00 && addr[31:18] == '0;
  assign low_block  = addr[17:16] == 2'b00;
  assign hist_block = addr[17:16] == BLOCK_HIST[17:16];
  assign counter_block = addr[17:16] == BLOCK_COUNTER[17:16] && addr[15:10] == '0;

  assign map_range     = addr[15:13] == BLOCK_MAP[15:13];
  assign control_range = addr[15:8] == '0 && addr[7:2] < 6'd12;

  always_comb
    case (addr[9:8])
      2'd0:    counter_range = addr[7:2] < 6'(GROUP_WORDS);
      2'd1:    counter_range = addr[7:2] < 6'(FIT_WORDS);
      2'd2:    counter_range = addr[7:2] < 6'(SYS_WORDS);
      default: counter_range = 1'b0;
    endcase

  assign hist_range[0] = addr[15:13] == HIST_OCCUPANCY[15:13];
  assign hist_range[1] = addr[15:12] == HIST_HITS[15:12] && addr[11:8] == '0;
  assign hist_range[2] = addr[15:12] == HIST_RADIUS[15:12] && addr[11:10] == '0;
  assign hist_range[3] = addr[15:12] == HIST_LATENCY[15:12] && addr[11] == 1'b0;

  logic       word_valid_q, aligned_q, low_block_q, hist_block_q, counter_block_q;
  logic       map_range_q, control_range_q, counter_range_q, page_zero_q;
  logic       counter_read_q, hist_read_q;
  logic [3:0] hist_range_q;
  logic [1:0] word_domain_q;
  logic [5:0] word_q;
  logic       group_reset_q, fit_reset_q;

  // the domain state of the access is the one seen in step 0
  always_ff @(posedge sys_clk)
    if (state == RUN && step == 3'd0) begin
      word_valid_q    <= word_found[8];
      word_domain_q   <= word_found[7:6];
      word_q          <= word_found[5:0];
      aligned_q       <= aligned;
      low_block_q     <= low_block;
      hist_block_q    <= hist_block;
      counter_block_q <= counter_block;
      map_range_q     <= map_range;
      control_range_q <= control_range;
      counter_range_q <= counter_range;
      page_zero_q     <= addr[15:12] == '0;
      hist_range_q    <= hist_range;
      counter_read_q  <= counter_block && counter_range;
      hist_read_q     <= hist_block && hist_range != '0;
      group_reset_q   <= group_in_reset;
      fit_reset_q     <= fit_in_reset;
    end

  // second decode step
  kind_t      kind, kind_q;
  logic [1:0] hist_select;
  logic       in_reset;

  always_comb begin
    kind        = KIND_NONE;
    hist_select = '0;
    in_reset    = 1'b0;
    if (!aligned_q) begin
      kind = KIND_NONE;
    end else if (hist_block_q) begin
      if (hist_range_q != '0) kind = KIND_HIST;
      casez (hist_range_q)
        4'b???1: hist_select = 2'd0;
        4'b??10: hist_select = 2'd1;
        4'b?100: hist_select = 2'd2;
        default: hist_select = 2'd3;
      endcase
    end else if (counter_block_q) begin
      if (counter_range_q) kind = KIND_COUNTER;
      in_reset = (addr[9:8] == 2'd0 && group_reset_q) || (addr[9:8] == 2'd1 && fit_reset_q);
    end else if (low_block_q) begin
      if (map_range_q)
        kind = KIND_MAP;
      else if (page_zero_q && word_valid_q) begin
        kind     = KIND_WORD;
        in_reset = (word_domain_q == 2'd1 && group_reset_q) || (word_domain_q == 2'd2 && fit_reset_q);
      end else if (control_range_q)
        kind = KIND_CONTROL;
    end
  end

  // control registers
  logic [15:0] snapshots;
  logic [31:0] control_value, control_read;
  logic        control_known, control_writable;
  logic [4:0]  domain_status;

  assign domain_status = {rx_b_lost, rx_a_lost, exp_in_reset, fit_in_reset, group_in_reset};

  always_comb begin
    control_known    = 1'b1;
    control_writable = 1'b1;
    control_value    = '0;
    case (addr[5:2])
      REG_ID[5:2]:           begin control_value = ID_VALUE;      control_writable = 1'b0; end
      REG_VERSION[5:2]:      begin control_value = VERSION_VALUE; control_writable = 1'b0; end
      REG_STATUS[5:2]:       begin control_value = 32'(domain_status); control_writable = 1'b0; end
      REG_PHY_CONTROL[5:2]:  control_value = 32'(phy_reset);
      REG_SNAPSHOT[5:2]:     control_value = {snapshot_failed, 13'd0, snapshots};
      REG_HIST_CLEAR[5:2]:   control_value = 32'(clear_busy);
      REG_SYS_RESET[5:2]:    control_value = 32'(sys_reset_seen);
      REG_MDIO_COMMAND[5:2]: control_value = {mdio_command[26], 5'd0, mdio_command[25:0]};
      REG_MDIO_STATUS[5:2]:  begin control_value = {mdio_busy, 15'd0, mdio_read_data}; control_writable = 1'b0; end
      REG_LINK_STATUS[5:2]:  begin
        control_value    = {12'd0, link_gearing_reversed, 4'd0, link_eye_found, 4'd0, link_up};
        control_writable = 1'b0;
      end
      default:               begin control_known = 1'b0; control_writable = 1'b0; end
    endcase
  end

  // Every read source gives zero unless its kind is decoded, and the answer
  // is their OR, which is cheaper than a mux of this width. The control
  // value is picked a cycle ahead, because the address and the status inputs
  // come from all over the host side.
  logic [31:0] control_pick;

  // effect of the access, decided in step 1 and carried out in step 2
  logic [7:0] status_next, status_q;
  logic       take_phy, take_snapshot, take_clear, take_flag, take_mdio;
  logic       take_phy_q, take_snapshot_q, take_clear_q, take_flag_q, take_mdio_q;
  logic       clear_refused, clear_refused_q, clear_busy_q;
  logic [3:0] clear_free_q;
  logic [3:0] hist_in_reset;

  assign hist_in_reset = {1'b0, fit_reset_q, group_reset_q, group_reset_q};
  assign clear_refused = (wdata[3:0] & hist_in_reset) != '0;

  always_comb begin
    status_next   = in_reset ? STATUS_IN_RESET : STATUS_OK;
    take_phy      = 1'b0;
    take_snapshot = 1'b0;
    take_clear    = 1'b0;
    take_flag     = 1'b0;
    take_mdio     = 1'b0;
    case (kind)
      KIND_NONE: status_next = STATUS_NO_ADDR;

      KIND_WORD: ;

      KIND_CONTROL:
        if (!control_known)                  status_next = STATUS_NO_ADDR;
        else if (write && !control_writable) status_next = STATUS_DENIED;
        else if (write)
          case (addr[5:2])
            REG_PHY_CONTROL[5:2]: take_phy      = 1'b1;
            REG_SNAPSHOT[5:2]:    take_snapshot = 1'b1;
            REG_HIST_CLEAR[5:2]: begin
              take_clear = 1'b1;
              if (clear_refused) status_next = STATUS_REFUSED;
            end
            REG_SYS_RESET[5:2]:   take_flag     = 1'b1;
            default:              take_mdio     = 1'b1;
          endcase

      KIND_MAP:
        if (!write) status_next = STATUS_DENIED;

      default:
        if (write) status_next = STATUS_DENIED;
    endcase
  end

  always_ff @(posedge sys_clk) begin
    control_pick <= control_value;
    control_read <= kind_q == KIND_CONTROL ? control_pick : '0;
    if (state == RUN && step == 3'd1) begin
      kind_q          <= kind;
      status_q        <= status_next;
      take_phy_q      <= take_phy;
      take_snapshot_q <= take_snapshot;
      take_clear_q    <= take_clear;
      take_flag_q     <= take_flag;
      take_mdio_q     <= take_mdio;
      clear_refused_q <= clear_refused;
      clear_busy_q    <= (wdata[3:0] & clear_busy) != '0;
      clear_free_q    <= wdata[3:0] & ~hist_in_reset & ~clear_busy;
      // The blocks do not overlap, so the read enables skip the kind priority.
      counter_enable  <= aligned_q && counter_read_q ? 3'b001 << addr[9:8] : 3'b000;
      hist_enable     <= aligned_q && hist_read_q ? 4'b0001 << hist_select : 4'b0000;
    end
  end

  // read shadow
  logic        shadow_we;
  logic [31:0] shadow_q, word_value, write_mask, write_mask_q;

  function automatic logic [63:0][31:0] shadow_init();
    logic [63:0][31:0] image;
    for (int i = 0; i < 64; i++) image[i] = reset_word(i);
    return image;
  endfunction

  // The one-hot word select is first turned into a code of the ten distinct
  // masks, and every mask bit is then a function of that code alone. Taken in
  // one step, synthesis chained the nested mask bits through ten LUT levels,
  // and the keep holds the code as a cut. Both steps are ORs and ANDs of one
  // term per word, because a case table became a ROM and synthesis moved
  // word_q behind it into the address decode. The code is taken from the
  // select rather than from word_q, whose decode synthesis otherwise shared
  // with the select and spread over the die.
  localparam int MASK_KINDS = 10;
  localparam logic [31:0] MASK_LIST [MASK_KINDS] = '{
    32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'h00FF_FFFF, 32'h0000_007F,
    32'h0000_0FFF, 32'h0000_0003, 32'h0000_001F, 32'h0000_03FF, 32'h0000_000F};

  function automatic logic [3:0] mask_code_of(input int i);
    for (int c = 0; c < MASK_KINDS; c++)
      if (word_mask(i) == MASK_LIST[c]) return 4'(c);
    return 4'd0;
  endfunction

  (* keep *) logic [3:0] mask_code;
  logic [3:0] mask_code_q;
  logic [WORDS-1:0] word_select;

  always_ff @(posedge sys_clk)
    for (int i = 0; i < WORDS; i++) word_select[i] <= word_q == 6'(i);

  always_comb begin
    mask_code = '0;
    for (int i = 0; i < WORDS; i++)
      mask_code |= word_select[i] ? mask_code_of(i) : 4'd0;
  end

  always_comb begin
    write_mask = '1;
    for (int c = 1; c < MASK_KINDS; c++)
      write_mask &= mask_code_q == 4'(c) ? MASK_LIST[c] : '1;
  end

  // The select, the code and the mask are registered one after the other,
  // in steps 1 to 3, and the mask is applied as the shadow is written in
  // step 4, because the word decode and the mask did not fit in one cycle of
  // the whole design.
  always_ff @(posedge sys_clk) begin
    mask_code_q  <= mask_code;
    write_mask_q <= write_mask;
  end

  // Two settings have a floor, because a smaller value stops the data path.
  // A keep_hits of 0 lets a seed unit send a sub-event without hits, which
  // holds its engine until the next header, so 0 is stored as 1. A clock-loss
  // limit below 4 flags a running link clock as lost, because its toggle is
  // seen only every one or two group_clk cycles, so it is stored as 4. The
  // flags are set up from the step 3 select and act on the low bits of both
  // copies.
  logic keep_floor, loss_floor;
  logic [31:0] masked, stored;

  always_ff @(posedge sys_clk) begin
    keep_floor <= word_select[KEEP_HITS_WORD] && wdata[6:0] == '0;
    loss_floor <= word_select[CLOCK_LOSS_WORD] && wdata[15:2] == '0;
  end

  // The missing-event budget has a ceiling, because a head that never
  // completes must expire before the reorder buffer fills behind it.
  logic budget_ceiling;

  always_ff @(posedge sys_clk)
    budget_ceiling <= word_select[BUDGET_WORD] && wdata[15:0] > builder_pkg::BUDGET_CEILING;

  assign masked = wdata & write_mask_q;
  assign stored = budget_ceiling ? 32'(builder_pkg::BUDGET_CEILING)
                : {masked[31:3], loss_floor ? 3'b100 : {masked[2:1], masked[0] | keep_floor}};

  // The shadow is read at the end of step 2 and its output register holds the
  // word from step 4, a cycle later than a read without it.
  tiled_ram #(.ADDR_BITS(6), .WIDTH(32), .ONE_CLOCK(1'b1), .INIT(shadow_init())) shadow (
    .write_clk(sys_clk), .write_enable(shadow_we), .write_address(word_q),
    .write_data(stored),
    .read_clk(sys_clk), .read_enable(state == RUN && step == 3'd2), .output_enable(1'b1),
    .read_address(word_q), .read_data(shadow_q));

  always_ff @(posedge sys_clk) word_value <= kind_q == KIND_WORD ? shadow_q : '0;

  logic group_dirty, fit_dirty, group_load, fit_load;
  logic group_busy, fit_busy;
  logic group_reset_seen, fit_reset_seen;
  logic word_we;

  assign shadow_we = word_we;

  // The setting registers sit next to the units they drive, all over the
  // die, so each takes its write enable straight from a register of its own.
  logic [WORDS-1:0] word_load;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      state              <= IDLE;
      step               <= '0;
      access_done        <= 1'b0;
      access_status      <= STATUS_OK;
      access_rdata       <= '0;
      addr               <= '0;
      wdata              <= '0;
      write              <= 1'b0;
      word_we            <= 1'b0;
      word_load          <= '0;
      reset_flag_clear   <= 1'b0;
      phy_reset          <= '0;
      snapshots          <= '0;
      map_we             <= 1'b0;
      map_addr           <= '0;
      map_data           <= '0;
      snapshot_request   <= 1'b0;
      clear_request      <= '0;
      mdio_command_valid <= 1'b0;
      mdio_command       <= '0;
      group_dirty        <= 1'b0;
      fit_dirty          <= 1'b0;
      group_reset_seen   <= 1'b1;
      fit_reset_seen     <= 1'b1;
    end else begin
      access_done        <= 1'b0;
      map_we             <= 1'b0;
      word_we            <= 1'b0;
      word_load          <= '0;
      reset_flag_clear   <= 1'b0;
      snapshot_request   <= 1'b0;
      clear_request      <= '0;
      mdio_command_valid <= 1'b0;

      // resend on reset exit, and after every write
      group_reset_seen <= group_in_reset;
      fit_reset_seen   <= fit_in_reset;
      group_dirty <= (group_dirty && !group_load) || (group_reset_seen && !group_in_reset);
      fit_dirty   <= (fit_dirty && !fit_load) || (fit_reset_seen && !fit_in_reset);

      if (word_we) begin
        if (word_domain_q == 2'd2)      fit_dirty   <= 1'b1;
        else if (word_domain_q == 2'd1) group_dirty <= 1'b1;
      end

      case (state)
        IDLE:
          if (access_valid) begin
            state <= RUN;
            step  <= '0;
            addr  <= access_addr;
            wdata <= access_wdata;
            write <= access_write;
          end

        RUN: begin
          step <= step + 1'b1;
          if (step == 3'd2) begin
            access_status <= status_q;
            if (take_phy_q)  phy_reset <= wdata[1:0];
            if (take_snapshot_q) begin
              snapshot_request <= 1'b1;
              state            <= SNAPSHOT;
            end

            // Histogram clear, per bit, only in domains out of reset. The busy
            // flags are those of step 1, so that the status takes registers
            // only. A flag can only fall in between, and a clear that ends in
            // that cycle is then refused as busy.
            if (take_clear_q) begin
              clear_request <= clear_free_q;
              if (!clear_refused_q && clear_busy_q) access_status <= STATUS_BUSY;
            end

            if (take_flag_q) reset_flag_clear <= wdata[0];
            if (take_mdio_q) begin
              if (mdio_busy) access_status <= STATUS_BUSY;
              else begin
                mdio_command_valid <= 1'b1;
                mdio_command       <= {wdata[31], wdata[25:0]};
              end
            end

            if (kind_q == KIND_MAP && write) begin
              map_we   <= 1'b1;
              map_addr <= addr[12:2];
              map_data <= wdata;
            end
          end

          // word writes in step 4, with the mask of steps 2 and 3
          if (step == 3'd3 && kind_q == KIND_WORD) begin
            word_we   <= write;
            word_load <= write ? word_select : '0;
          end

          // the shadow, snapshot and histogram reads have all settled by step 5
          if (step == 3'd5) begin
            access_rdata <= word_value | control_read | counter_data[0] | counter_data[1]
                          | counter_data[2] | hist_data[0] | hist_data[1] | hist_data[2] | hist_data[3];
            access_done <= 1'b1;
            state       <= FINISH;
          end
        end

        // wait for every domain that took the request
        SNAPSHOT: begin
          step <= step == 3'd7 ? step : step + 1'b1;
          if (step == 3'd7 && snapshot_busy == '0) begin
            snapshots     <= snapshots + 1'b1;
            access_status <= snapshot_failed != '0 ? STATUS_REFUSED : STATUS_OK;
            access_done   <= 1'b1;
            state         <= FINISH;
          end
        end

        FINISH: state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // setting registers take the masked word with the shadow
  for (genvar i = 0; i < WORDS; i++) begin : setting
    logic [31:0] value;

    assign value = i == CLOCK_LOSS_WORD && loss_floor ? 32'd4
                 : i == BUDGET_WORD && budget_ceiling ? 32'(builder_pkg::BUDGET_CEILING)
                 : (wdata & word_mask(i)) | (i == KEEP_HITS_WORD ? 32'(keep_floor) : '0);

    always_ff @(posedge sys_clk or posedge cfg_rst)
      if (cfg_rst)           words[i] <= reset_word(i);
      else if (word_load[i]) words[i] <= value;
  end

  // distribution to group_clk and fit_clk
  logic group_copy_rst;

  assign group_load = group_dirty && !group_busy;
  assign fit_load   = fit_dirty && !fit_busy;

  // Both sides of the links are reset only at configuration. A source side
  // reset by sys_clk would flip its toggle and load the defaults into the
  // domain copy.
  reset_sync group_copy_reset (.clk(group_clk), .rst_in(cfg_rst), .rst_out(group_copy_rst));
  reset_sync fit_copy_reset (.clk(fit_clk), .rst_in(cfg_rst), .rst_out(fit_copy_rst));

  /* verilator lint_off PINCONNECTEMPTY */
  bus_sync #(.WIDTH($bits(group_config_t)), .RESET_VALUE(GROUP_CONFIG_DEFAULT)) group_link (
    .src_clk(sys_clk), .src_rst(cfg_rst), .src_load(group_load), .src_data(group_fields),
    .src_busy(group_busy),
    .dst_clk(group_clk), .dst_rst(group_copy_rst), .dst_update(), .dst_data(group_cfg));

  localparam int FIT_BITS = $bits(fit_pkg::fit_config_t) + $bits(builder_pkg::builder_config_t)
                          + $bits(seed_pkg::seed_config_t);

  bus_sync #(.WIDTH(FIT_BITS), .RESET_VALUE({F, BU, S})) fit_link (
    .src_clk(sys_clk), .src_rst(cfg_rst), .src_load(fit_load),
    .src_data({fit_fields, builder_fields, seed_fields}), .src_busy(fit_busy),
    .dst_clk(fit_clk), .dst_rst(fit_copy_rst), .dst_update(fit_update),
    .dst_data({fit_cfg, builder_cfg, seed_cfg}));
  /* verilator lint_on PINCONNECTEMPTY */
endmodule
