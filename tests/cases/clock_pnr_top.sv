// ============================================================================
// clock_pnr_top.sv
// Clock tree and gearing placement test on the real pins
// ============================================================================

module clock_pnr_top (
  input  logic       ref_clk_eng,
  input  logic       ref_clk_tx,
  input  logic       ref_clk_sdr,
  input  logic       usb_clk,
  input  logic       rst_btn_n,
  output logic [7:0] tx_a_data,
  output logic       tx_a_clk,
  output logic [7:0] tx_b_data,
  output logic       tx_b_clk,
  input  logic [7:0] rx_a_data,
  input  logic       rx_a_clk,
  input  logic [7:0] rx_b_data,
  input  logic       rx_b_clk,
  output logic [3:0] led,
  output logic [1:0] trig_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic       clk_eng;
  logic       clk_tx;
  logic       eclk_tx_l;
  logic       eclk_tx_r;
  logic       clk_sdr;
  logic       clk_usb;
  logic       rst_eng_n;
  logic       rst_tx_n;
  logic       rst_sdr_n;
  logic       rst_usb_n;
  logic [3:0] pll_lock;
  logic       gearing_reset;

  clock_reset clocks (
    .ref_clk_eng    (ref_clk_eng),
    .ref_clk_tx     (ref_clk_tx),
    .ref_clk_sdr    (ref_clk_sdr),
    .usb_clk        (usb_clk),
    .rst_btn_n      (rst_btn_n),
    .rst_req        (4'b0000),
    .clk_eng        (clk_eng),
    .clk_tx         (clk_tx),
    .eclk_tx_l      (eclk_tx_l),
    .eclk_tx_r      (eclk_tx_r),
    .clk_sdr        (clk_sdr),
    .clk_usb        (clk_usb),
    .rst_eng_n      (rst_eng_n),
    .rst_tx_n       (rst_tx_n),
    .rst_sdr_n      (rst_sdr_n),
    .rst_usb_n      (rst_usb_n),
    .pll_lock       (pll_lock),
    .tx_clk_div_rst (gearing_reset)
  );

  // --------------------------------------------------------------------------
  // Transmit gearing on both sides from one clk_tx
  // --------------------------------------------------------------------------
  logic [31:0] pattern;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n)
      pattern <= 32'h1;
    else
      pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_tx_lane
    ODDRX2F left_gearing (
      .SCLK (clk_tx), .ECLK (eclk_tx_l), .RST (gearing_reset),
      .D0 (pattern[4 * lane]), .D1 (pattern[4 * lane + 1]),
      .D2 (pattern[4 * lane + 2]), .D3 (pattern[4 * lane + 3]),
      .Q (tx_a_data[lane])
    );

    ODDRX2F right_gearing (
      .SCLK (clk_tx), .ECLK (eclk_tx_r), .RST (gearing_reset),
      .D0 (pattern[4 * lane + 3]), .D1 (pattern[4 * lane + 2]),
      .D2 (pattern[4 * lane + 1]), .D3 (pattern[4 * lane]),
      .Q (tx_b_data[lane])
    );
  end

  // Forwarded clocks, pattern 1010 delayed by half a UI
  logic left_clock_out;
  logic right_clock_out;

  ODDRX2F left_clock_gearing (
    .SCLK (clk_tx), .ECLK (eclk_tx_l), .RST (gearing_reset),
    .D0 (1'b1), .D1 (1'b0), .D2 (1'b1), .D3 (1'b0),
    .Q (left_clock_out)
  );

  ODDRX2F right_clock_gearing (
    .SCLK (clk_tx), .ECLK (eclk_tx_r), .RST (gearing_reset),
    .D0 (1'b1), .D1 (1'b0), .D2 (1'b1), .D3 (1'b0),
    .Q (right_clock_out)
  );

  DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (40)) left_clock_delay (
    .A (left_clock_out), .Z (tx_a_clk)
  );

  DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (40)) right_clock_delay (
    .A (right_clock_out), .Z (tx_b_clk)
  );

  // --------------------------------------------------------------------------
  // Receive edge clocks and gearing
  // --------------------------------------------------------------------------
  logic [1:0] rx_folded;

  for (genvar side = 0; side < 2; side++) begin : gen_rx
    logic        eclk_rx;
    logic        sclk_rx;
    logic [7:0]  pins;
    logic [7:0]  delayed;
    logic [31:0] word;
    logic        folded;

    assign pins = (side == 0) ? rx_a_data : rx_b_data;

    ECLKSYNCB edge_sync (
      .ECLKI ((side == 0) ? rx_a_clk : rx_b_clk), .STOP (1'b0), .ECLKO (eclk_rx)
    );

    CLKDIVF #(.DIV ("2.0")) divider (
      .CLKI (eclk_rx), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (sclk_rx)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
      DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (0)) lane_delay (
        .A (pins[lane]), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0),
        .Z (delayed[lane]), .CFLAG ()
      );

      IDDRX2F lane_gearing (
        .D (delayed[lane]), .SCLK (sclk_rx), .ECLK (eclk_rx), .RST (1'b0), .ALIGNWD (1'b0),
        .Q0 (word[4 * lane]), .Q1 (word[4 * lane + 1]),
        .Q2 (word[4 * lane + 2]), .Q3 (word[4 * lane + 3])
      );
    end

    always_ff @(posedge sclk_rx)
      folded <= ^word;

    assign rx_folded[side] = folded;
  end

  // --------------------------------------------------------------------------
  // Loads on the other domains
  // --------------------------------------------------------------------------
  logic [23:0] engine_count;
  logic [23:0] sdr_count;
  logic [23:0] usb_count;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n)
      engine_count <= '0;
    else
      engine_count <= engine_count + 1'b1;
  end

  always_ff @(posedge clk_sdr or negedge rst_sdr_n) begin
    if (!rst_sdr_n)
      sdr_count <= '0;
    else
      sdr_count <= sdr_count + 1'b1;
  end

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n)
      usb_count <= '0;
    else
      usb_count <= usb_count + 1'b1;
  end

  assign led      = {sdr_count[23], engine_count[23], rx_folded};
  assign trig_out = {&pll_lock, usb_count[23]};

endmodule
