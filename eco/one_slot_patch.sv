// ECO B on the routed request partition: CTRL bit 1, its read, and its synchronizer into clk. The
// gates that clear the stored compare results are added by the layout script, one for each compare
// net. Inputs ending in _n are the QN outputs of the partition's scan flops.
module one_slot_patch (
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic        apb_pwdata_1,
  input  logic        apb_pready_n,
  input  logic        ask_n,
  input  logic        apb_rst_n_n,
  input  logic        one_slot_reg_n,
  input  logic        prdata_1_d,
  input  logic        sync_stage1_n,
  output logic        one_slot_reg_d,
  output logic        prdata_1_new_d,
  output logic        sync_stage1_d,
  output logic        sync_stage2_d
);

  logic access;
  logic ctrl_access;
  logic apb_active;

  assign apb_active = !apb_rst_n_n;
  assign access = apb_psel & apb_penable & apb_pready_n & ask_n;
  assign ctrl_access = access & (apb_paddr == 10'd0);
  assign one_slot_reg_d = apb_active & (ctrl_access & apb_pwrite ? apb_pwdata_1 : !one_slot_reg_n);
  assign prdata_1_new_d = prdata_1_d | (apb_active & ctrl_access & !apb_pwrite & !one_slot_reg_n);
  assign sync_stage1_d = rst_n & !one_slot_reg_n;
  assign sync_stage2_d = rst_n & !sync_stage1_n;

endmodule
