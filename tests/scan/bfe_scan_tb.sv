`timescale 1ns / 1ps

module bfe_scan_tb;

  localparam int CHAINS = 8;
  localparam int REPORTED = 10;

  // layout gives scan_en and scan_mode eleven core periods of 909 ps, so the
  // rising edges around a change of either must be at least that far apart
  localparam longint ENABLE_WINDOW_PS = 9999;
  localparam real CORE_PERIOD_NS = 0.909;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  logic [CHAINS-1:0] invert;
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] sent [];
  int                compared [CHAINS];
  int                errors [CHAINS];
  int                chains;
  int                longest;
  int                shifts;
  int                failed;

  real               low_ns = 5.0;
  longint            edge_ps = -1;
  longint            change_ps = -1;
  longint            change_edge_ps;
  bit                change_open = 1'b0;
  int                enable_changes = 0;
  int                enable_checked = 0;
  int                enable_errors = 0;

  // both clocks at the shift period
  initial
    forever begin
      #(low_ns) clk = 1'b1;
      #5 clk = 1'b0;
    end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // test enables change only inside a window of the shift period
  always @(posedge clk) begin
    if (change_ps == now_ps()) begin
      $display("scan: a test enable changed at a rising clock edge, %0d ps", now_ps());
      enable_errors++;
    end
    if (change_open) begin
      enable_checked++;
      if (now_ps() - change_edge_ps < ENABLE_WINDOW_PS) begin
        $display("scan: a test enable changed at %0d ps between rising edges %0d ps apart", change_ps,
          now_ps() - change_edge_ps);
        enable_errors++;
      end
      change_open = 1'b0;
    end
    edge_ps = now_ps();
  end

  always @(scan_en or scan_mode) begin
    enable_changes++;
    change_ps = now_ps();
    if (edge_ps < 0 || edge_ps == change_ps) begin
      $display("scan: a test enable changed at %0d ps, not after a rising clock edge", change_ps);
      enable_errors++;
    end
    change_edge_ps = edge_ps;
    change_open = 1'b1;
  end

  bfe dut (
    .core_clk   (clk),
    .reg_clk    (clk),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    (256'd0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_len     (4'd0),
    .in_tbl     (4'd0),
    .eg_valid   (),
    .eg_ready   (1'b0),
    .eg_data    (),
    .eg_resid   (),
    .eg_first   (),
    .eg_last    (),
    .eg_copy    (),
    .eg_local   (),
    .eg_err     (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // a different sequence on each chain, so that crossed chains show
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    if (!$value$plusargs("chains=%d", chains))
      $fatal(1, "scan: no +chains, the chain plan is missing");
    if (chains != CHAINS)
      $fatal(1, "scan: the chain plan has %0d chains and the block %0d", chains, CHAINS);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      logic value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "scan: no length for chain %0d", c);
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value))
        $fatal(1, "scan: no polarity for chain %0d", c);
      invert[c] = value;
      state[c] = 32'h9E37_79B9 * (c + 1);
      compared[c] = 0;
      errors[c] = 0;
      if (length[c] > longest)
        longest = length[c];
    end

    // every chain carries at least its own length of pattern past its output
    shifts = 2 * longest + 64;
    sent = new[shifts];

    // test mode, then shift, each at a falling edge
    repeat (4) @(negedge clk);
    scan_mode = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);

    // drive at the falling edge, and read the output there after k shifts
    for (int c = 0; c < CHAINS; c++)
      sent[0][c] = next_bit(c);
    scan_in = sent[0];
    for (int k = 1; k < shifts; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          logic expected;
          expected = sent[k - length[c]][c] ^ invert[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < REPORTED)
              $display("scan: chain %0d after %0d shifts gives %b, expected %b", c, k, scan_out[c],
                expected);
            errors[c]++;
          end
        end
        sent[k][c] = next_bit(c);
      end
      scan_in = sent[k];
    end

    // +enable_at_speed pulls the next rising edge to one core period after the
    // fall of scan_en, as an at-speed capture would, and must fail
    @(posedge clk);
    if ($test$plusargs("enable_at_speed"))
      low_ns = CORE_PERIOD_NS;
    @(negedge clk);
    scan_en = 1'b0;
    low_ns = 5.0;
    repeat (2) @(posedge clk);

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d registers, %s, %0d bits compared, %0d wrong", c, length[c],
        invert[c] ? "inverting" : "not inverting", compared[c], errors[c]);
      if (errors[c] > 0)
        failed++;
    end
    $display("scan: %0d changes of the test enables, %0d checked, %0d too close to a clock edge",
      enable_changes, enable_checked, enable_errors);
    if (enable_changes != 3 || enable_checked != 3) begin
      $display("scan: 3 changes of the test enables expected, each checked at the next rising edge");
      enable_errors++;
    end
    if (failed > 0)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else if (enable_errors > 0)
      $error("SCAN FAIL: test enables changed outside the shift period");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
