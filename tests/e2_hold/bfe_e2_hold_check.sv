// The E2 data bank of a pair loads only when a beat, a table write or a table
// read moves on from E1 under advance, and keeps its value in every other
// cycle, so that its clock gate saves the bank's power in a bubble.
module bfe_e2_hold_check (
  input logic         clk,
  input logic         reset,
  input logic         advance,
  input logic         e1_valid,
  input logic         e1_write,
  input logic         e1_read,
  input logic [255:0] e2_chunk,
  input logic [7:0]   e2_address,
  input logic         e2_first
);

  int unsigned idle_cycles;
  logic        moves;

  assign moves = advance && (e1_valid || e1_write || e1_read);

  always_ff @(posedge clk) begin
    if (reset === 1'b0 && !moves) begin
      idle_cycles <= idle_cycles + 1;
    end
  end

  // The bank stays unknown until its first load, so it is compared case by
  // case, and the sampled reset is checked too, because the bank also loads in
  // the last cycle of a reset, as the disable condition has already dropped.
  e2_holds: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reset === 1'b0 && !moves |=> {e2_chunk, e2_address, e2_first} === $past({e2_chunk, e2_address, e2_first}))
    else $error("E2 data changed in a cycle without a beat, write or read in %m");

  final begin
    $display("E2 HOLD %0d cycles in %m", idle_cycles);
  end

endmodule

bind bfe_pair bfe_e2_hold_check u_e2_hold_check (.*);
