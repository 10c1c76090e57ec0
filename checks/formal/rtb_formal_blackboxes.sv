// Empty cells for the formal runs of checks/formal/formal.mk. The clock gate stays a cell, which
// checks/formal/icg_enable.py rewrites as flop enables; the SRAM cells are deleted after flattening, so
// that their read data are free in every cycle.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
