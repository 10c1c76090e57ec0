// OR merge of two banks' read responses, which are zero while idle.
module rtb_response_merge
  import rtb_pkg::*;
(
  input  logic              a_valid,
  input  logic [FLIT_W-1:0] a_data,
  input  logic              a_corr,
  input  logic              a_err,
  input  logic              b_valid,
  input  logic [FLIT_W-1:0] b_data,
  input  logic              b_corr,
  input  logic              b_err,
  output logic              rs_valid,
  output logic [FLIT_W-1:0] rs_data,
  output logic              rs_corr,
  output logic              rs_err
);

  assign rs_valid = a_valid | b_valid;

  assign rs_data = a_data | b_data;

  assign rs_corr = a_corr | b_corr;

  assign rs_err = a_err | b_err;

endmodule
