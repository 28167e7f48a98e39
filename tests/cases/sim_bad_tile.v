// ---------------------------------------------------------------
// sim_bad_tile.v : small tile netlist with scan and reset faults
// ---------------------------------------------------------------
module npe_tile (cfg_req_valid,
    cfg_req_write,
    cfg_rsp_error,
    cfg_rsp_valid,
    clk,
    event_mark,
    event_ready,
    event_valid,
    rst_n,
    scan_en,
    spike_ready,
    spike_valid,
    step_done,
    step_ready,
    step_start,
    cfg_req_addr,
    cfg_req_tag,
    cfg_req_wdata,
    cfg_rsp_rdata,
    cfg_rsp_tag,
    event_data,
    event_keep,
    scan_in,
    scan_out,
    spike_neuron,
    step_slot);
 input cfg_req_valid;
 input cfg_req_write;
 output cfg_rsp_error;
 output cfg_rsp_valid;
 input clk;
 input event_mark;
 output event_ready;
 input event_valid;
 input rst_n;
 input scan_en;
 input spike_ready;
 output spike_valid;
 output step_done;
 output step_ready;
 input step_start;
 input [15:0] cfg_req_addr;
 input [3:0] cfg_req_tag;
 input [31:0] cfg_req_wdata;
 output [31:0] cfg_rsp_rdata;
 output [3:0] cfg_rsp_tag;
 input [127:0] event_data;
 input [3:0] event_keep;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [9:0] spike_neuron;
 input [2:0] step_slot;

 wire tie_low;
 wire tie_high;
 wire valid_d;
 wire ready_q;
 wire done_q;
 wire step_ready_q;
 wire valid_q;
 wire spike_q;
 wire [3:0] tag_q;
 wire stray_q;
 wire last_q;

 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
 TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));

 // Chain 0, three flops
 SDFHx1_ASAP7_75t_R ready_reg (.CLK(clk),
    .QN(ready_q),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R done_reg (.CLK(clk),
    .QN(done_q),
    .D(rst_n),
    .SE(scan_en),
    .SI(ready_q));
 SDFHx1_ASAP7_75t_R step_ready_reg (.CLK(clk),
    .QN(step_ready_q),
    .D(tie_high),
    .SE(scan_en),
    .SI(done_q));
 INVx1_ASAP7_75t_R ready_out (.A(ready_q),
    .Y(event_ready));
 INVx1_ASAP7_75t_R done_out (.A(done_q),
    .Y(step_done));
 BUFx2_ASAP7_75t_R step_ready_out (.A(step_ready_q),
    .Y(step_ready));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(step_ready_q),
    .Y(scan_out[0]));

 // Chain 1, cut at the third flop
 NAND2x1_ASAP7_75t_R valid_gate (.A(rst_n),
    .B(cfg_req_valid),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .QN(valid_q),
    .D(valid_d),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \tag_reg[0]  (.CLK(clk),
    .QN(tag_q[0]),
    .D(cfg_req_tag[0]),
    .SE(scan_en),
    .SI(valid_q));
 SDFHx1_ASAP7_75t_R \tag_reg[1]  (.CLK(clk),
    .QN(tag_q[1]),
    .D(cfg_req_tag[1]),
    .SE(scan_en),
    .SI(tie_low));
 BUFx2_ASAP7_75t_R valid_out (.A(valid_q),
    .Y(cfg_rsp_valid));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(tag_q[1]),
    .Y(scan_out[1]));

 // Chain 2, two flops
 SDFHx1_ASAP7_75t_R \tag_reg[2]  (.CLK(clk),
    .QN(tag_q[2]),
    .D(cfg_req_tag[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \tag_reg[3]  (.CLK(clk),
    .QN(tag_q[3]),
    .D(cfg_req_tag[3]),
    .SE(scan_en),
    .SI(tag_q[2]));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(tag_q[3]),
    .Y(scan_out[2]));
 INVx1_ASAP7_75t_R \tag_out[0]  (.A(tag_q[0]),
    .Y(cfg_rsp_tag[0]));
 INVx1_ASAP7_75t_R \tag_out[1]  (.A(tag_q[1]),
    .Y(cfg_rsp_tag[1]));
 INVx1_ASAP7_75t_R \tag_out[2]  (.A(tag_q[2]),
    .Y(cfg_rsp_tag[2]));
 INVx1_ASAP7_75t_R \tag_out[3]  (.A(tag_q[3]),
    .Y(cfg_rsp_tag[3]));

 // Chain 3, passing by stray_reg, and spike_reg without reset
 SDFHx1_ASAP7_75t_R spike_reg (.CLK(clk),
    .QN(spike_q),
    .D(spike_q),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R stray_reg (.CLK(clk),
    .QN(stray_q),
    .D(tie_low),
    .SE(scan_en),
    .SI(tie_low));
 SDFHx1_ASAP7_75t_R last_reg (.CLK(clk),
    .QN(last_q),
    .D(tie_low),
    .SE(scan_en),
    .SI(spike_q));
 BUFx2_ASAP7_75t_R spike_out (.A(spike_q),
    .Y(spike_valid));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(last_q),
    .Y(scan_out[3]));

 assign cfg_rsp_error = tie_low;
 assign cfg_rsp_rdata = {32{tie_low}};
 assign spike_neuron = {10{tie_low}};
endmodule
