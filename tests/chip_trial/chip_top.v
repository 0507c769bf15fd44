// ============================================================================
// chip_top.v    Trial chip top around one Ilish-MUS block
// ============================================================================

module chip_top (clk, clk_reg, rst_n, rst_reg_n, din);
  input clk, clk_reg, rst_n, rst_reg_n, din;

  wire chan_tdata_0, chan_tdata_63, chan_tlast, chan_tready, chan_tvalid, clk_core;
  wire clk_reg_core, csr_arready, csr_awready, csr_awvalid, csr_bresp_0, csr_bresp_1;
  wire csr_bvalid, csr_irq, csr_rdata_0, csr_rdata_1, csr_rdata_10, csr_rdata_11;
  wire csr_rdata_12, csr_rdata_13, csr_rdata_14, csr_rdata_15, csr_rdata_16, csr_rdata_17;
  wire csr_rdata_18, csr_rdata_19, csr_rdata_2, csr_rdata_20, csr_rdata_21, csr_rdata_22;
  wire csr_rdata_23, csr_rdata_24, csr_rdata_25, csr_rdata_26, csr_rdata_27, csr_rdata_28;
  wire csr_rdata_29, csr_rdata_3, csr_rdata_30, csr_rdata_31, csr_rdata_4, csr_rdata_5;
  wire csr_rdata_6, csr_rdata_7, csr_rdata_8, csr_rdata_9, csr_rresp_0, csr_rresp_1;
  wire csr_rvalid, csr_wdata_31, csr_wready, csr_wvalid, res_tdata_0, res_tdata_1;
  wire res_tdata_10, res_tdata_11, res_tdata_12, res_tdata_13, res_tdata_14, res_tdata_15;
  wire res_tdata_16, res_tdata_17, res_tdata_18, res_tdata_19, res_tdata_2, res_tdata_20;
  wire res_tdata_21, res_tdata_22, res_tdata_23, res_tdata_24, res_tdata_25, res_tdata_26;
  wire res_tdata_27, res_tdata_28, res_tdata_29, res_tdata_3, res_tdata_30, res_tdata_31;
  wire res_tdata_4, res_tdata_5, res_tdata_6, res_tdata_7, res_tdata_8, res_tdata_9;
  wire res_tlast, res_tready, res_tvalid, rst_core_n, rst_reg_core_n, scan_out_0;
  wire scan_out_1, scan_out_2, scan_out_3, scan_out_4, scan_out_5, scan_out_6;
  wire scan_out_7, tie_e0, tie_e1, tie_e2, tie_e3, tie_e4;
  wire tie_e5, tie_e6, tie_s0, tie_s1, tie_w0, tie_w1;
  wire tie_w2, tie_w3, tie_w4, tie_w5, tie_w6, tie_w7;

  // Clocks and resets
  BUFx12f_ASAP7_75t_R u_clk_buf (.A(clk), .Y(clk_core));
  BUFx12f_ASAP7_75t_R u_clk_reg_buf (.A(clk_reg), .Y(clk_reg_core));
  BUFx4_ASAP7_75t_R u_rst_n_buf (.A(rst_n), .Y(rst_core_n));
  BUFx4_ASAP7_75t_R u_rst_reg_n_buf (.A(rst_reg_n), .Y(rst_reg_core_n));

  // Launch registers
  DFFHQNx1_ASAP7_75t_R u_launch_chan_tdata_0 (.CLK(clk_core), .D(din), .QN(chan_tdata_0));
  DFFHQNx1_ASAP7_75t_R u_launch_chan_tdata_63 (.CLK(clk_core), .D(din), .QN(chan_tdata_63));
  DFFHQNx1_ASAP7_75t_R u_launch_chan_tvalid (.CLK(clk_core), .D(din), .QN(chan_tvalid));
  DFFHQNx1_ASAP7_75t_R u_launch_chan_tlast (.CLK(clk_core), .D(din), .QN(chan_tlast));
  DFFHQNx1_ASAP7_75t_R u_launch_res_tready (.CLK(clk_core), .D(din), .QN(res_tready));
  DFFHQNx1_ASAP7_75t_R u_launch_csr_awvalid (.CLK(clk_reg_core), .D(din), .QN(csr_awvalid));
  DFFHQNx1_ASAP7_75t_R u_launch_csr_wvalid (.CLK(clk_reg_core), .D(din), .QN(csr_wvalid));
  DFFHQNx1_ASAP7_75t_R u_launch_csr_wdata_31 (.CLK(clk_reg_core), .D(din), .QN(csr_wdata_31));

  // Capture registers
  DFFHQNx1_ASAP7_75t_R u_capture_chan_tready (.CLK(clk_core), .D(chan_tready), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_res_tvalid (.CLK(clk_core), .D(res_tvalid), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_res_tdata_31 (.CLK(clk_core), .D(res_tdata_31), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_res_tlast (.CLK(clk_core), .D(res_tlast), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_csr_awready (.CLK(clk_reg_core), .D(csr_awready), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_csr_rdata_0 (.CLK(clk_reg_core), .D(csr_rdata_0), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_csr_irq (.CLK(clk_reg_core), .D(csr_irq), .QN());
  DFFHQNx1_ASAP7_75t_R u_capture_scan_out_0 (.CLK(clk_core), .D(scan_out_0), .QN());

  // Loads on the other outputs
  BUFx2_ASAP7_75t_R u_load_csr_arready (.A(csr_arready), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_bresp_0 (.A(csr_bresp_0), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_bresp_1 (.A(csr_bresp_1), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_bvalid (.A(csr_bvalid), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_10 (.A(csr_rdata_10), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_11 (.A(csr_rdata_11), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_12 (.A(csr_rdata_12), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_13 (.A(csr_rdata_13), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_14 (.A(csr_rdata_14), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_15 (.A(csr_rdata_15), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_16 (.A(csr_rdata_16), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_17 (.A(csr_rdata_17), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_18 (.A(csr_rdata_18), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_19 (.A(csr_rdata_19), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_1 (.A(csr_rdata_1), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_20 (.A(csr_rdata_20), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_21 (.A(csr_rdata_21), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_22 (.A(csr_rdata_22), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_23 (.A(csr_rdata_23), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_24 (.A(csr_rdata_24), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_25 (.A(csr_rdata_25), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_26 (.A(csr_rdata_26), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_27 (.A(csr_rdata_27), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_28 (.A(csr_rdata_28), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_29 (.A(csr_rdata_29), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_2 (.A(csr_rdata_2), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_30 (.A(csr_rdata_30), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_31 (.A(csr_rdata_31), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_3 (.A(csr_rdata_3), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_4 (.A(csr_rdata_4), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_5 (.A(csr_rdata_5), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_6 (.A(csr_rdata_6), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_7 (.A(csr_rdata_7), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_8 (.A(csr_rdata_8), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rdata_9 (.A(csr_rdata_9), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rresp_0 (.A(csr_rresp_0), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rresp_1 (.A(csr_rresp_1), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_rvalid (.A(csr_rvalid), .Y());
  BUFx2_ASAP7_75t_R u_load_csr_wready (.A(csr_wready), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_0 (.A(res_tdata_0), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_10 (.A(res_tdata_10), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_11 (.A(res_tdata_11), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_12 (.A(res_tdata_12), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_13 (.A(res_tdata_13), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_14 (.A(res_tdata_14), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_15 (.A(res_tdata_15), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_16 (.A(res_tdata_16), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_17 (.A(res_tdata_17), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_18 (.A(res_tdata_18), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_19 (.A(res_tdata_19), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_1 (.A(res_tdata_1), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_20 (.A(res_tdata_20), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_21 (.A(res_tdata_21), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_22 (.A(res_tdata_22), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_23 (.A(res_tdata_23), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_24 (.A(res_tdata_24), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_25 (.A(res_tdata_25), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_26 (.A(res_tdata_26), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_27 (.A(res_tdata_27), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_28 (.A(res_tdata_28), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_29 (.A(res_tdata_29), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_2 (.A(res_tdata_2), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_30 (.A(res_tdata_30), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_3 (.A(res_tdata_3), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_4 (.A(res_tdata_4), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_5 (.A(res_tdata_5), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_6 (.A(res_tdata_6), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_7 (.A(res_tdata_7), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_8 (.A(res_tdata_8), .Y());
  BUFx2_ASAP7_75t_R u_load_res_tdata_9 (.A(res_tdata_9), .Y());
  BUFx2_ASAP7_75t_R u_load_scan_out_1 (.A(scan_out_1), .Y());
  BUFx2_ASAP7_75t_R u_load_scan_out_2 (.A(scan_out_2), .Y());
  BUFx2_ASAP7_75t_R u_load_scan_out_3 (.A(scan_out_3), .Y());
  BUFx2_ASAP7_75t_R u_load_scan_out_4 (.A(scan_out_4), .Y());
  BUFx2_ASAP7_75t_R u_load_scan_out_5 (.A(scan_out_5), .Y());
  BUFx2_ASAP7_75t_R u_load_scan_out_6 (.A(scan_out_6), .Y());
  BUFx2_ASAP7_75t_R u_load_scan_out_7 (.A(scan_out_7), .Y());

  // Ties on the other inputs
  TIELOx1_ASAP7_75t_R u_tie_w0 (.L(tie_w0));
  TIELOx1_ASAP7_75t_R u_tie_w1 (.L(tie_w1));
  TIELOx1_ASAP7_75t_R u_tie_w2 (.L(tie_w2));
  TIELOx1_ASAP7_75t_R u_tie_w3 (.L(tie_w3));
  TIELOx1_ASAP7_75t_R u_tie_w4 (.L(tie_w4));
  TIELOx1_ASAP7_75t_R u_tie_w5 (.L(tie_w5));
  TIELOx1_ASAP7_75t_R u_tie_w6 (.L(tie_w6));
  TIELOx1_ASAP7_75t_R u_tie_w7 (.L(tie_w7));
  TIELOx1_ASAP7_75t_R u_tie_e0 (.L(tie_e0));
  TIELOx1_ASAP7_75t_R u_tie_e1 (.L(tie_e1));
  TIELOx1_ASAP7_75t_R u_tie_e2 (.L(tie_e2));
  TIELOx1_ASAP7_75t_R u_tie_e3 (.L(tie_e3));
  TIELOx1_ASAP7_75t_R u_tie_e4 (.L(tie_e4));
  TIELOx1_ASAP7_75t_R u_tie_e5 (.L(tie_e5));
  TIELOx1_ASAP7_75t_R u_tie_e6 (.L(tie_e6));
  TIELOx1_ASAP7_75t_R u_tie_s0 (.L(tie_s0));
  TIELOx1_ASAP7_75t_R u_tie_s1 (.L(tie_s1));

  ilish_mus u_block (
    .chan_tdata({chan_tdata_63, tie_w0, tie_w0, tie_w0, tie_w0,
                 tie_w0, tie_w0, tie_w0, tie_w0, tie_w1,
                 tie_w1, tie_w1, tie_w1, tie_w1, tie_w1,
                 tie_w1, tie_w1, tie_w2, tie_w2, tie_w2,
                 tie_w2, tie_w2, tie_w2, tie_w2, tie_w2,
                 tie_w3, tie_w3, tie_w3, tie_w3, tie_w3,
                 tie_w3, tie_w3, tie_w3, tie_w4, tie_w4,
                 tie_w4, tie_w4, tie_w4, tie_w4, tie_w4,
                 tie_w4, tie_w5, tie_w5, tie_w5, tie_w5,
                 tie_w5, tie_w5, tie_w5, tie_w5, tie_w6,
                 tie_w6, tie_w6, tie_w6, tie_w6, tie_w6,
                 tie_w6, tie_w6, tie_w7, tie_w7, tie_w7,
                 tie_w7, tie_w7, tie_w7, chan_tdata_0}),
    .chan_tlast(chan_tlast),
    .chan_tready(chan_tready),
    .chan_tvalid(chan_tvalid),
    .clk(clk_core),
    .clk_reg(clk_reg_core),
    .csr_araddr({tie_e5, tie_e5, tie_e6, tie_e6, tie_e6,
                 tie_e6, tie_e6, tie_e6}),
    .csr_arready(csr_arready),
    .csr_arvalid(tie_e5),
    .csr_awaddr({tie_e4, tie_e4, tie_e4, tie_e5, tie_e5,
                 tie_e5, tie_e5, tie_e5}),
    .csr_awready(csr_awready),
    .csr_awvalid(csr_awvalid),
    .csr_bready(tie_e4),
    .csr_bresp({csr_bresp_1, csr_bresp_0}),
    .csr_bvalid(csr_bvalid),
    .csr_irq(csr_irq),
    .csr_rdata({csr_rdata_31, csr_rdata_30, csr_rdata_29, csr_rdata_28, csr_rdata_27,
                csr_rdata_26, csr_rdata_25, csr_rdata_24, csr_rdata_23, csr_rdata_22,
                csr_rdata_21, csr_rdata_20, csr_rdata_19, csr_rdata_18, csr_rdata_17,
                csr_rdata_16, csr_rdata_15, csr_rdata_14, csr_rdata_13, csr_rdata_12,
                csr_rdata_11, csr_rdata_10, csr_rdata_9, csr_rdata_8, csr_rdata_7,
                csr_rdata_6, csr_rdata_5, csr_rdata_4, csr_rdata_3, csr_rdata_2,
                csr_rdata_1, csr_rdata_0}),
    .csr_rready(tie_e4),
    .csr_rresp({csr_rresp_1, csr_rresp_0}),
    .csr_rvalid(csr_rvalid),
    .csr_wdata({csr_wdata_31, tie_e0, tie_e0, tie_e0, tie_e0,
                tie_e1, tie_e1, tie_e1, tie_e1, tie_e1,
                tie_e1, tie_e1, tie_e1, tie_e2, tie_e2,
                tie_e2, tie_e2, tie_e2, tie_e2, tie_e2,
                tie_e2, tie_e3, tie_e3, tie_e3, tie_e3,
                tie_e3, tie_e3, tie_e3, tie_e3, tie_e4,
                tie_e4, tie_e4}),
    .csr_wready(csr_wready),
    .csr_wstrb({tie_e0, tie_e0, tie_e0, tie_e0}),
    .csr_wvalid(csr_wvalid),
    .res_tdata({res_tdata_31, res_tdata_30, res_tdata_29, res_tdata_28, res_tdata_27,
                res_tdata_26, res_tdata_25, res_tdata_24, res_tdata_23, res_tdata_22,
                res_tdata_21, res_tdata_20, res_tdata_19, res_tdata_18, res_tdata_17,
                res_tdata_16, res_tdata_15, res_tdata_14, res_tdata_13, res_tdata_12,
                res_tdata_11, res_tdata_10, res_tdata_9, res_tdata_8, res_tdata_7,
                res_tdata_6, res_tdata_5, res_tdata_4, res_tdata_3, res_tdata_2,
                res_tdata_1, res_tdata_0}),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .res_tvalid(res_tvalid),
    .rst_n(rst_core_n),
    .rst_reg_n(rst_reg_core_n),
    .scan_en(tie_s0),
    .scan_in({tie_s1, tie_s0, tie_s0, tie_s0, tie_s0,
              tie_s0, tie_s0, tie_s0}),
    .scan_out({scan_out_7, scan_out_6, scan_out_5, scan_out_4, scan_out_3,
               scan_out_2, scan_out_1, scan_out_0})
  );

endmodule
