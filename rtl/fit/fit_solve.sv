// Solve of one fit, from moment sums to center, radius and band.
// The solve is a fixed 23-step schedule that shares ten multipliers between
// its steps, so a new solve may start only after the last one has finished.
// The centered moments are scaled to 18-bit mantissas, the 2x2 system is solved
// with one table reciprocal, and the radius comes from a square-root table.
module fit_solve import fit_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic                   capture,
  input  logic [6:0]             count_next,
  input  logic signed [15:0]     sum_u,
  input  logic signed [15:0]     sum_v,
  input  logic [21:0]            sum_uu,
  input  logic [21:0]            sum_vv,
  input  logic signed [22:0]     sum_uv,
  input  logic [22:0]            sum_z,
  input  logic signed [31:0]     sum_uz,
  input  logic signed [31:0]     sum_vz,
  input  logic signed [15:0]     ref_x_inverted,
  input  logic signed [15:0]     ref_y_inverted,
  input  logic [15:0]            band,
  input  logic [15:0]            first_band,
  input  logic                   use_first_band,
  input  logic [11:0]            residual_limit,
  output logic [SOLVE_STEPS-1:0] step,
  output logic                   fail,
  output logic signed [15:0]     center_x,
  output logic signed [15:0]     center_y,
  output logic [15:0]            radius,
  output logic [17:0]            band_low,
  output logic                   band_low_odd,
  output logic                   band_low_over,
  output logic [17:0]            band_high,
  output logic                   band_high_over,
  output logic [23:0]            radius_square,
  output logic [23:0]            threshold
);

  function automatic logic [6:0] bit_length(input logic [63:0] value);
    logic [6:0] length;
    length = '0;
    for (int i = 0; i < 64; i++)
      if (value[i]) length = 7'(i + 1);
    return length;
  endfunction

  // Position of the leading one as a tree of two-way decisions, which stays
  // shallow where the loop above would become a chain
  function automatic logic [5:0] top_bit(input logic [34:0] value);
    logic [63:0]      level0;
    logic [31:0]      any1;
    logic [31:0][0:0] at1;
    logic [15:0]      any2;
    logic [15:0][1:0] at2;
    logic [7:0]       any3;
    logic [7:0][2:0]  at3;
    logic [3:0]       any4;
    logic [3:0][3:0]  at4;
    logic             any5;
    logic [1:0][4:0]  at5;
    level0 = 64'(value);
    for (int i = 0; i < 32; i++) begin
      any1[i] = level0[2*i+1] | level0[2*i];
      at1[i]  = level0[2*i+1];
    end
    for (int i = 0; i < 16; i++) begin
      any2[i] = any1[2*i+1] | any1[2*i];
      at2[i]  = any1[2*i+1] ? {1'b1, at1[2*i+1]} : {1'b0, at1[2*i]};
    end
    for (int i = 0; i < 8; i++) begin
      any3[i] = any2[2*i+1] | any2[2*i];
      at3[i]  = any2[2*i+1] ? {1'b1, at2[2*i+1]} : {1'b0, at2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      any4[i] = any3[2*i+1] | any3[2*i];
      at4[i]  = any3[2*i+1] ? {1'b1, at3[2*i+1]} : {1'b0, at3[2*i]};
    end
    any5 = any4[3] | any4[2];
    for (int i = 0; i < 2; i++) at5[i] = any4[2*i+1] ? {1'b1, at4[2*i+1]} : {1'b0, at4[2*i]};
    return any5 ? {1'b1, at5[1]} : {1'b0, at5[0]};
  endfunction

  // tables
  logic [16:0] recip_rom [1024];
  logic [16:0] sqrt_rom [1024];

  initial begin
    for (int i = 0; i < 1024; i++) recip_rom[i] = 17'(64'h4_0000_0000 / (64'(i + 1024) * 128 + 64));
    for (int i = 0; i < 1024; i++) sqrt_rom[i] = i < 256 ? 17'd0 : table_root((64'(i) * 256 + 128) * 16384);
    for (int i = 1; i <= 64; i++) sqrt_rom[i] = 17'((131072 + i / 2) / i);
  end

  // round(sqrt(target) / 2) for targets of 2^30 to 2^32, written without loops
  // because the table already uses most of the elaboration unroll budget
  function automatic logic [16:0] table_root(input logic [63:0] target);
    logic [63:0] root;
    root = 64'd65535;
    root = (root + target / root) >> 1;
    root = (root + target / root) >> 1;
    root = (root + target / root) >> 1;
    root = (root + target / root) >> 1;
    root = (root + target / root) >> 1;
    root = (root + target / root) >> 1;
    root = (root + target / root) >> 1;
    if (root * root > target) root = root - 1;
    if (root * root > target) root = root - 1;
    if ((2 * root + 1) * (2 * root + 1) <= 4 * target) root = root + 1;
    return 17'(root);
  endfunction

  // inputs
  logic signed [15:0] su_q, sv_q;
  logic [21:0]        suu_q, svv_q;
  logic signed [22:0] suv_q;
  logic [22:0]        sz_q;
  logic signed [31:0] suz_q, svz_q;
  logic signed [15:0] ref_x_q, ref_y_q;  // inverted
  logic               first_band_q;
  logic [11:0]        residual_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[SOLVE_STEPS-2:0], start};
    end
  end

  // The sums of the next turn are captured while this solve runs. Tokens come at
  // least TURN_MIN cycles apart and the captured sums are read up to step 3 only.
  // The check waits for the first reset, because until then the token and the
  // steps hold whatever the flip-flops powered up with.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && capture && (start || step[3:0] != '0)) $error("moment sums captured during steps 0 to 3");
  end
`endif

  always_ff @(posedge clk) begin
    if (capture) begin
      su_q       <= sum_u;
      sv_q       <= sum_v;
      suu_q      <= sum_uu;
      svv_q      <= sum_vv;
      suv_q      <= sum_uv;
      sz_q       <= sum_z;
      suz_q      <= sum_uz;
      svz_q      <= sum_vz;
    end
    if (start) begin
      ref_x_q      <= ref_x_inverted;
      ref_y_q      <= ref_y_inverted;
      first_band_q <= use_first_band;
      residual_q   <= residual_limit;
    end
  end

  // The square-root table leaves its first 256 entries free, so its second
  // port reads 1/n from entries 1 to 64, following the count as it changes.
  logic [16:0] count_recip, count_recip_q;

  always_ff @(posedge clk) count_recip <= sqrt_rom[{3'd0, count_next}];

  always_ff @(posedge clk) begin
    if (start) count_recip_q <= count_recip;
  end

  // Shared multipliers. Every operand value of a step is registered in its own
  // slot, which holds zero outside the step that uses it, so the operand of a
  // multiplier is the OR of its slots and never a wide multiplexer. Operands
  // that two multipliers share go through one OR. The slots clear through the
  // synchronous reset of their flip-flops, so they cost no logic.
  //   step 1:  mu*Su  mu*Sv  mu*Szl  mu*Szh  mv*Sv  mv*Szl  mv*Szh
  //   step 4:  a*c    b*b    (det on the multipliers of a*e and b*d)
  //   step 6:  a*e    b*d    d*c     e*b
  //   step 6:  Kl*rn  Kh*rn
  //   step 9:  sx*r
  //   step 10: sy*r
  //   step 12: fx*fx
  //   step 13: fy*fy
  //   step 18: root*2^pair
  //   step 20: in*in  out*out  rl*R
  // The sums times 1/n run on every idle cycle, so that the late start
  // signal stays out of the operand path. Every product but the threshold is
  // registered inside its multiplier (fit_mult).
  localparam int MULTS = 10;

  logic signed [17:0] mult_a [MULTS];
  logic signed [17:0] mult_b [MULTS];
  logic signed [35:0] product [MULTS];

  logic signed [17:0] mean_u_next, mean_v_next;
  logic signed [17:4] mean_u, mean_v;
  logic signed [17:0] a, b, c, wide_shifted;
  logic signed [17:0] scaled;
  logic signed [17:0] from_mean_x, from_mean_y;
  logic [16:0]        outer, radius_less_band;
  logic [23:0]        spread;
  logic [16:0]        recip_q;

  logic signed [17:0] slot_su_idle, slot_sv_idle, slot_su, slot_sv, slot_mu, slot_mv;
  logic signed [17:0] slot_a, slot_b, slot_c, slot_d, slot_e, slot_b_first, slot_c_first;
  logic signed [17:0] slot_sx, slot_sy, slot_fx, slot_fy;
  logic [16:0]        slot_szl, slot_spread_low, slot_recip, slot_inner, slot_outer;
  logic [15:0]        slot_radius, slot_power;
  logic [16:0]        slot_root;
  logic [11:0]        slot_residual;
  logic [6:0]         slot_spread_high;
  logic [5:0]         slot_szh;

  always_ff @(posedge clk) begin
    slot_su_idle <= step[6] ? '0 : 18'(su_q);
    slot_sv_idle <= step[6] ? '0 : 18'(sv_q);
    slot_su      <= step[1] ? 18'(su_q) : '0;
    slot_sv      <= step[1] ? 18'(sv_q) : '0;
    slot_szl     <= step[1] ? sz_q[16:0] : '0;
    slot_szh     <= step[1] ? sz_q[22:17] : '0;
    slot_mu      <= step[1] ? mean_u_next : '0;
    slot_mv      <= step[1] ? mean_v_next : '0;
    slot_a       <= step[4] || step[6] ? a : '0;
    slot_b       <= step[4] || step[6] ? b : '0;
    slot_c       <= step[4] || step[6] ? c : '0;
    slot_b_first <= step[4] ? b : '0;
    slot_c_first <= step[4] ? c : '0;
    if (step[5]) slot_d <= wide_shifted;
    else if (!step[6]) slot_d <= '0;
    slot_e       <= step[6] ? wide_shifted : '0;
    slot_spread_low  <= step[6] ? spread[16:0] : '0;
    slot_spread_high <= step[6] ? spread[23:17] : '0;
    slot_sx      <= step[9] ? scaled : '0;
    slot_sy      <= step[10] ? scaled : '0;
    if (step[9]) slot_recip <= recip_q;
    else if (!step[10]) slot_recip <= '0;
    slot_fx      <= step[12] ? from_mean_x : '0;
    slot_fy      <= step[13] ? from_mean_y : '0;
    slot_inner   <= step[20] && !radius_less_band[16] ? radius_less_band : '0;
    slot_outer   <= step[20] ? outer : '0;
    slot_radius  <= step[20] ? radius : '0;
    slot_residual <= step[20] ? residual_q : '0;
  end

  // operands that two multipliers share
  logic signed [17:0] operand_2_3, operand_4_5, operand_4_7;

  assign operand_2_3 = slot_mu | slot_a | slot_fx | slot_fy;
  assign operand_4_5 = slot_mu | slot_b | 18'(slot_inner);
  assign operand_4_7 = 18'(slot_szl) | slot_b | 18'(slot_outer);

  assign mult_a[0] = slot_su_idle | 18'(slot_spread_low);
  assign mult_b[0] = {1'b0, count_recip_q};
  assign mult_a[1] = slot_sv_idle | 18'(slot_spread_high);
  assign mult_b[1] = {1'b0, count_recip_q};
  assign mult_a[2] = operand_2_3;
  assign mult_b[2] = slot_su | slot_fx | slot_fy;
  assign mult_a[3] = operand_2_3;
  assign mult_b[3] = slot_sv | slot_e | slot_c_first;
  assign mult_a[4] = operand_4_5;
  assign mult_b[4] = operand_4_7;
  assign mult_a[5] = operand_4_5;
  assign mult_b[5] = 18'(slot_szh) | slot_d | 18'(slot_inner) | slot_b_first;
  assign mult_a[6] = slot_mv | slot_d | slot_sx | slot_sy;
  assign mult_b[6] = slot_sv | slot_c | 18'(slot_recip);
  assign mult_a[7] = slot_mv | slot_e | 18'(slot_outer);
  assign mult_b[7] = operand_4_7;
  assign mult_a[8] = slot_mv | 18'(slot_root);
  assign mult_b[8] = 18'(slot_szh) | 18'(slot_power);
  assign mult_a[9] = 18'(slot_residual);
  assign mult_b[9] = 18'(slot_radius);

  logic signed [35:0] product_threshold;

  assign product_threshold = mult_a[9] * mult_b[9];

  for (genvar i = 0; i < MULTS - 1; i++) begin : g_mult
    fit_mult mult (.clk, .a(mult_a[i]), .b(mult_b[i]), .product(product[i]));
  end

  // The threshold min(rl * R, 2^24 - 1) saturates in the product register
  // itself, through the synchronous set of its flip-flops, so this product
  // stays in the fabric. Its multiplier runs only rl * R and its operands
  // come straight from their slots, so the product is zero in every other
  // step and the set needs no step term.
  logic signed [35:0] product_limited;

  always_ff @(posedge clk) begin
    product_limited <= product_threshold;
    if (product_threshold[27:24] != '0) product_limited[23:0] <= '1;
  end

  assign product[MULTS-1] = product_limited;

  // centroid
  // round(x, s) is written as (x >>> s) + x[s-1] throughout, which keeps the
  // adders as narrow as their results
  assign mean_u_next = product[0][26:9] + 18'(product[0][8]);
  assign mean_v_next = product[1][26:9] + 18'(product[1][8]);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      mean_u <= mean_u_next[17:4];
      mean_v <= mean_v_next[17:4];
    end
  end

  // centered moments
  // sum - round(term, 8), given term >> 7. The rounding bit rides along as the
  // lowest bit of one subtraction, which yosys keeps on a single carry chain.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [34:0] centered(input logic [34:0] sum, input logic [35:0] term);
    logic [35:0] difference;
    difference = {sum, 1'b0} - term;
    return difference[35:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [24:0] cuu, cuv, cvv;
  logic signed [24:0] cuu_next, cuv_next, cvv_next;

  assign cuu_next = 25'(centered(35'(suu_q), 36'(product[2][32:7])));
  assign cuv_next = 25'(centered(35'(suv_q), 36'(product[3][32:7])));
  assign cvv_next = 25'(centered(35'(svv_q), 36'(product[6][32:7])));

  // 18-bit mantissas
  function automatic logic [39:0] magnitude(input logic signed [39:0] value);
    return value ^ {40{value[39]}};
  endfunction

  // |cuu|, |cuv| and |cvv| stay below 2^23 and |cuz|, |cvz| below 2^32, so
  // the shifts fit three and four bits. shift_a is taken straight from the
  // subtractions, which gains the step that lets one shifter serve Cuz, Cvz
  // and both numerators in turn.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] size_a, size_d;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  shift_a;
  logic signed [24:0] spread_sum;

  assign size_a = magnitude(40'(cuu_next)) | magnitude(40'(cuv_next)) | magnitude(40'(cvv_next));

  always_ff @(posedge clk) begin
    if (step[3]) begin
      cuu     <= cuu_next;
      cuv     <= cuv_next;
      cvv     <= cvv_next;
      shift_a <= 3'(bit_length(64'(size_a[23:17])));
    end
  end

  assign spread_sum = cuu + cvv;

  always_ff @(posedge clk) begin
    if (step[4] && spread_sum[24]) spread <= '0;
    else if (step[4])              spread <= spread_sum[23:0];
  end

  fit_shift #(.IN_WIDTH(25), .OUT_WIDTH(18), .AMOUNT_BITS(3), .SIGNED(1'b1)) shift_cuu (.value(cuu), .amount(shift_a), .shifted(a));
  fit_shift #(.IN_WIDTH(25), .OUT_WIDTH(18), .AMOUNT_BITS(3), .SIGNED(1'b1)) shift_cuv (.value(cuv), .amount(shift_a), .shifted(b));
  fit_shift #(.IN_WIDTH(25), .OUT_WIDTH(18), .AMOUNT_BITS(3), .SIGNED(1'b1)) shift_cvv (.value(cvv), .amount(shift_a), .shifted(c));

  // det and num_y come from the same two multipliers in steps 6 and 8
  logic signed [36:0] difference_y;

  assign difference_y = 37'(product[3]) - 37'(product[5]);

  // One shifter takes Cuz in step 5, Cvz in step 6, det in step 8, num_x in
  // step 9 and num_y in step 10. Ten zero bits sit below the value, so that det
  // shifted by the position of its leading one gives the table index, and the
  // other shifts add ten to their amount.
  logic signed [36:0] wide_x, wide_y;
  logic signed [36:0] wide_x_det;
  logic [5:0]         wide_shift;
  logic [5:0]         det_top;
  logic [30:0]        spread_term;
  logic               fail_det, fail_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [7:0]  shift_sum, shift_part;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wide_x_det = 37'(product[6]) - 37'(product[7]);

  always_ff @(posedge clk) begin
    if (step[3]) begin
      wide_x <= 37'($signed(centered(35'(suz_q), {product[5][25:0] + 26'($signed(product[4][35:17])), product[4][16:7]})));
      wide_y <= 37'($signed(centered(35'(svz_q), {product[8][25:0] + 26'($signed(product[7][35:17])), product[7][16:7]})));
    end
    if (step[6] || step[8]) wide_y <= difference_y;
  end

  // The shift by 32 is done in the step before the shift, into wide_staged,
  // because its amount bit is known by then: 0 for Cuz and Cvz, the top three
  // bits of det, and the shift sum for the numerators. This keeps the
  // register, and not a merge of two sources, in front of the other five stages.
  function automatic logic [46:0] first_stage(input logic [36:0] value, input logic high);
    logic signed [46:0] wide;
    wide = {value, 10'd0};
    return high ? 47'(wide >>> 32) : wide;
  endfunction

  logic signed [36:0] staged_value;
  logic               staged_high;
  logic [46:0]        wide_staged;
  logic               wide_sign;

  always_comb begin
    staged_value = wide_y;
    staged_high  = step[7] ? wide_y[34:32] != '0 : wide_shift[5];
    if (step[4]) begin
      staged_value = wide_x;
      staged_high  = 1'b0;
    end
    if (step[8]) begin
      staged_value = wide_x_det;
      staged_high  = shift_sum[5];
    end
  end

  always_ff @(posedge clk) begin
    if (step[4] || step[5] || step[7] || step[8] || step[9]) begin
      wide_staged <= first_stage(staged_value, staged_high);
      wide_sign   <= staged_value[36];
    end
  end

  assign size_d = magnitude(40'(wide_x)) | magnitude(40'(wide_y));

  fit_shift #(.IN_WIDTH(47), .OUT_WIDTH(18), .AMOUNT_BITS(5), .SIGNED(1'b1)) shift_wide (
    .value(wide_staged), .amount(wide_shift[4:0]), .shifted(wide_shifted));

  // 2x2 solve
  // shift = bitlen(det) - 18 + shift_a - shift_d + 14, with bitlen(det) as
  // the position of its leading one plus one, and ten more on the shifter.
  // wide_y holds det in steps 7 and 8, and in step 8 the shifter amount
  // already holds its leading one, which keeps the encoder off the shift sum.
  assign det_top   = top_bit(wide_y[34:0]);
  assign shift_sum = 8'(wide_shift) + shift_part;

  // shift_a + 17 as 16 + (shift_a + 1), so that one carry chain forms the part
  logic [3:0] shift_a_next;

  assign shift_a_next = {&shift_a, shift_a[2] ^ (&shift_a[1:0]), shift_a[1] ^ shift_a[0], !shift_a[0]};

  // shift_d for Cuz and Cvz, the leading one of det, then shift for the numerators
  always_ff @(posedge clk) begin
    if (step[4]) wide_shift <= 6'(bit_length(64'(size_d[31:17])) + 7'd10);
    if (step[5]) shift_part <= {4'b0001, shift_a_next} - 8'(wide_shift);
    if (step[7]) wide_shift <= det_top;
    if (step[8]) wide_shift <= 6'(shift_sum);
  end

  // A negative shift is an amount below ten here.
  always_ff @(posedge clk) begin
    if (step[7]) fail_det <= wide_y[36] || wide_y == '0;
    if (step[8]) begin
      fail_shift  <= shift_sum[7] || (shift_sum[6:4] == '0 && !(shift_sum[3] && (shift_sum[2] || shift_sum[1])));
      spread_term <= {product[1][24:0], 6'd0} + 31'(product[0][35:11]) + 31'(product[0][10]);
    end
  end

  // reciprocal of the determinant, indexed by the ten bits below its leading one
  always_ff @(posedge clk) begin
    if (step[8]) recip_q <= recip_rom[wide_shifted[9:0]];
  end

  // numerators, with the clamp decided from the bits above the kept window
  // The clamp looks at bits 27 to 45 of the staged value, the ones above the
  // window of a shift of ten or more. Its mask is set from the shift sum in
  // step 8, so no decoder of the amount sits in steps 9 and 10. After a shift
  // by 32 these bits are all sign, and the clamp stays off.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] mask_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:27] over_mask;
  logic         over;

  assign mask_full = 29'h1FFF_FFFF << shift_sum[4:0];

  always_ff @(posedge clk) begin
    if (step[8]) over_mask <= mask_full[28:10];
  end

  assign over = |((wide_staged[45:27] ^ {19{wide_sign}}) & over_mask);

  assign fail = fail_det | fail_shift;

  assign scaled = over ? (wide_sign ? -18'sd131072 : 18'sd131071) : wide_shifted;

  // center
  function automatic logic signed [15:0] clamp_16(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) return value[15:0];
    return value[17] ? -16'sd32768 : 16'sd32767;
  endfunction

  logic signed [15:0] offset_x, offset_y;
  logic signed [15:0] offset;

  // sx*r and sy*r leave one multiplier in steps 11 and 12 and share the rounding
  assign offset = clamp_16(product[6][35:18] + 18'(product[6][17]));


  // offset + ref as offset + ~(ref inverted)
  logic signed [17:0] center_sum_x, center_sum_y;

  fit_carry_pair #(.WIDTH(18), .INIT0(16'h99AA), .INIT1(16'h99AA)) add_center (
    .a0(18'(offset_x)), .b0(18'(ref_x_q)), .c0('0), .d0(1'b1), .carry_in0(1'b0), .sum0(center_sum_x),
    .a1(18'(offset_y)), .b1(18'(ref_y_q)), .c1('0), .d1(1'b1), .carry_in1(1'b0), .sum1(center_sum_y));

  always_ff @(posedge clk) begin
    if (step[11]) offset_x <= offset;
    if (step[12]) offset_y <= offset;
    if (step[STEP_CENTER-1]) begin
      center_x <= clamp_16(center_sum_x);
      center_y <= clamp_16(center_sum_y);
    end
  end

  // offset - round(mean, 5) as offset + ~(mean >> 5) + !mean[4], one adder each
  fit_carry_pair #(.WIDTH(18), .INIT0(16'h99AA), .INIT1(16'h99AA)) from_mean (
    .a0(18'(offset_x)), .b0(18'($signed(mean_u[17:5]))), .c0('0), .d0(1'b1), .carry_in0(!mean_u[4]), .sum0(from_mean_x),
    .a1(18'(offset_y)), .b1(18'($signed(mean_v[17:5]))), .c1('0), .d1(1'b1), .carry_in1(!mean_v[4]), .sum1(from_mean_y));

  // radius squared
  // fx^2 and fy^2 leave one multiplier in steps 14 and 15, so one adder takes
  // fx^2 + spread_term first and then adds fy^2.
  logic [30:0] rsq;
  logic [23:0] rsq_limited;
  logic [33:0] rsq_sum, rsq_partial;

  fit_carry #(.WIDTH(34), .INIT(16'h665A)) add_rsq (
    .a(34'(product[2][31:0])), .b(34'(spread_term)), .c(rsq_partial), .d(step[14]), .carry_in(1'b0), .sum(rsq_sum));

  always_ff @(posedge clk) begin
    if (step[14]) rsq_partial <= rsq_sum;
    // rsq and its 24-bit copy saturate through the set of their flip-flops
    if (step[15] && rsq_sum[33:31] != '0) rsq <= '1;
    else if (step[15])                   rsq <= rsq_sum[30:0];
    if (step[15] && rsq_sum[33:24] != '0) rsq_limited <= '1;
    else if (step[15])                   rsq_limited <= rsq_sum[23:0];
  end

  // square root by table on an even-normalized mantissa
  // The table index sits two bits under the top nonzero bit pair of rsq, so
  // the pair number picks both the index and the final shift.
  logic [15:0] pairs;
  logic [3:0]  pair, pair_q;
  logic        rsq_zero_q;
  logic [9:0]  root_index;
  logic [16:0] root_q;

  always_comb begin
    for (int i = 0; i < 16; i++) pairs[i] = |{rsq[2*i+1 < 31 ? 2*i+1 : 30], rsq[2*i]};
  end
  assign pair = 4'(bit_length(64'(pairs)) - 7'd1);

  fit_shift #(.IN_WIDTH(39), .OUT_WIDTH(10), .AMOUNT_BITS(4), .UNIT(2)) shift_rsq (
    .value({rsq, 8'd0}), .amount(pair_q), .shifted(root_index));

  always_ff @(posedge clk) begin
    if (step[16]) begin
      pair_q     <= pair;
      rsq_zero_q <= rsq == 0;
    end
    if (step[17]) root_q <= sqrt_rom[root_index];
  end

  // R = round(root, 15 - pair) is taken as ((root * 2^pair >> 14) + 1) >> 1
  // from one multiplier, which also holds for pair 15 where R is the root
  // itself. A zero rsq clears the root slot, so R is 0.
  always_ff @(posedge clk) begin
    slot_root  <= step[18] && !rsq_zero_q ? root_q : '0;
    slot_power <= step[18] ? 16'(1) << pair_q : '0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded = 20'(product[8][32:14]) + 20'd1;
  assign radius  = rounded[16:1];

  // R - w and R + w pick w inside their carry cells (settings are static).
  // The band comes in inverted, because the carry cell needs a zero operand
  // bit when c and d are low.
  fit_carry_pair #(.WIDTH(17), .INIT0(16'h995A), .INIT1(16'h665A)) with_band (
    .a0(17'(radius)), .b0(17'(first_band)), .c0(~17'(band)), .d0(first_band_q), .carry_in0(1'b1), .sum0(radius_less_band),
    .a1(17'(radius)), .b1(17'(first_band)), .c1(17'(band)), .d1(first_band_q), .carry_in1(1'b0), .sum1(outer));

  // band
  // band limits in units of 64, the lower one rounded up by its odd bit
  // The limits leave with a flag for values of 2^24 and above, which the band
  // test takes as the top bit of its compare.
  assign band_low       = product[5][23:6];
  assign band_low_odd   = product[5][5:0] != '0;
  assign band_low_over  = product[5][35:24] != '0;
  assign band_high      = product[7][23:6];
  assign band_high_over = product[7][35:24] != '0;
  assign threshold      = product[9][23:0];
  assign radius_square  = rsq_limited;

endmodule
