// expect: res_valid
// the slice's control outputs, all from reset flops but res_valid, whose flop holds its own
// value and has no reset
module l1d_slice (clk, rst_n, scan_en, cmd_valid, init_done, res_valid, crd_missq, crd_smb, crd_tagwb,
    bubble_req, evq_nonempty);
  input clk;
  input rst_n;
  input scan_en;
  input cmd_valid;
  output init_done;
  output res_valid;
  output [1:0] crd_missq;
  output [1:0] crd_smb;
  output [1:0] crd_tagwb;
  output bubble_req;
  output evq_nonempty;
  wire next_idle;
  wire idle_n;
  wire idle;
  wire next_valid;
  wire valid_n;
  wire scan_low;

  TIELOx1_ASAP7_75t_R tie (.L(scan_low));

  AND2x2_ASAP7_75t_R idle_reset (.A(rst_n), .B(cmd_valid), .Y(next_idle));
  SDFHx1_ASAP7_75t_R idle_flop (.CLK(clk), .D(next_idle), .SE(scan_en), .SI(scan_low), .QN(idle_n));
  INVx1_ASAP7_75t_R idle_out (.A(idle_n), .Y(idle));

  OR2x2_ASAP7_75t_R valid_hold (.A(cmd_valid), .B(res_valid), .Y(next_valid));
  SDFHx1_ASAP7_75t_R valid_flop (.CLK(clk), .D(next_valid), .SE(scan_en), .SI(scan_low), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_out (.A(valid_n), .Y(res_valid));

  assign init_done = idle;
  assign crd_missq = {idle, idle};
  assign crd_smb = {idle, idle};
  assign crd_tagwb = {idle, idle};
  assign bubble_req = idle;
  assign evq_nonempty = idle;
endmodule
