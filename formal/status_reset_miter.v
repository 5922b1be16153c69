// ============================================================================
// status_reset_miter.v    Status channel resets, RTL against copy
// ============================================================================

module status_reset_miter #(
  parameter integer CORE_RESET_MIN = 64,
  parameter integer PCLK_RESET_MIN = 16
) (
  input  wire          pclk,
  input  wire          core_rst_n,
  input  wire          apb_rst_n,
  input  wire [2:0]    apb_control,
  input  wire [11:0]   apb_paddr,
  input  wire [3:0]    apb_data,
  input  wire [1:0]    takes,
  input  wire [3:0]    status_data,
  input  wire [8:0]    status_flags,
  input  wire          win_rd_done,
  input  wire [3:0]    win_data
);

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  // Data buses repeat a free nibble, which keeps the model small and still
  // tells one status word from another
  wire [31:0]  status_word = {8{status_data}};
  wire [542:0] stimulus = {apb_control,
                           apb_paddr,
                           {8{apb_data}},
                           takes,
                           status_word,
                           status_word,
                           status_flags[8],
                           {8{status_word}},
                           status_flags[7:2],
                           status_word,
                           status_flags[1:0],
                           status_word,
                           status_data,
                           win_rd_done,
                           {16{win_data}},
                           {8{win_data}}};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_core rises at every second step. pclk is free, except that 4 or 5
  // clk_core edges fall between two of its rising edges, as for 4.0 ns
  // against 0.909 ns at any phase. Edges in the same step stand for
  // simultaneous edges, where each side samples the other's old value.
  reg       clk_core     = 1'b0;
  reg       pclk_q       = 1'b0;
  reg       first_step   = 1'b1;
  reg       pclk_started = 1'b0;
  reg [2:0] core_rises   = 3'd0;

  wire       core_rise = clk_core;
  wire       pclk_rise = pclk & ~pclk_q;
  wire [2:0] rises_now = core_rises + {2'd0, core_rise};

  always @* begin
    if (first_step) assume (!pclk);
    assume (rises_now <= 3'd5);
    if (pclk_rise && pclk_started) assume (rises_now >= 3'd4);
  end

  always @($global_clock) begin
    first_step <= 1'b0;
    clk_core   <= ~clk_core;
    pclk_q     <= pclk;
    core_rises <= pclk_rise ? 3'd0 : rises_now;
    if (pclk_rise) pclk_started <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each synchronized reset changes just after a rising edge of its own clock
  // and is seen low by at least its minimum count of edges. Both are low from
  // the first step, and the order and lengths are free from then on.
  reg       core_rst_q = 1'b0;
  reg       apb_rst_q  = 1'b0;
  reg [7:0] core_low   = 8'd0;
  reg [7:0] pclk_low   = 8'd0;

  wire [7:0] core_seen_low = core_low + {7'd0, core_rise & ~core_rst_q & (core_low != 8'hFF)};
  wire [7:0] pclk_seen_low = pclk_low + {7'd0, pclk_rise & ~apb_rst_q & (pclk_low != 8'hFF)};

  always @* begin
    if (!core_rise) assume (core_rst_n == core_rst_q);
    if (!pclk_rise) assume (apb_rst_n == apb_rst_q);
    if (core_rst_n && !core_rst_q) assume (core_seen_low >= CORE_RESET_MIN);
    if (apb_rst_n && !apb_rst_q) assume (pclk_seen_low >= PCLK_RESET_MIN);
  end

  always @($global_clock) begin
    core_rst_q <= core_rst_n;
    apb_rst_q  <= apb_rst_n;
    core_low   <= core_rst_n ? 8'd0 : core_seen_low;
    pclk_low   <= apb_rst_n ? 8'd0 : pclk_seen_low;
  end

  // --------------------------------------------------------------------------
  // RTL and copy
  // --------------------------------------------------------------------------

  wire [13:0] rtl_observed;
  wire [13:0] copy_observed;

  status_side_rtl u_rtl (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .stimulus   (stimulus),
    .observed   (rtl_observed)
  );

  status_side_copy u_copy (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .stimulus   (stimulus),
    .observed   (copy_observed)
  );

  // Outputs equal in every step after both resets have been released once
  reg core_up = 1'b0;
  reg pclk_up = 1'b0;

  always @($global_clock) begin
    if (core_rst_n) core_up <= 1'b1;
    if (apb_rst_n) pclk_up <= 1'b1;
  end

  always @* begin
    if (core_up && pclk_up) assert (rtl_observed == copy_observed);
  end

endmodule
