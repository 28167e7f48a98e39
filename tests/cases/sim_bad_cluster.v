// ---------------------------------------------------------------
// sim_bad_cluster.v : small cluster netlist with spine faults
// ---------------------------------------------------------------
module npe_cluster (apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    clk,
    egress_ready,
    egress_valid,
    ingress_ready,
    ingress_valid,
    pclk,
    presetn,
    rst_n,
    scan_en,
    step_ack,
    step_req,
    apb_paddr,
    apb_prdata,
    apb_pwdata,
    egress_data,
    egress_keep,
    ingress_data,
    ingress_keep,
    scan_in,
    scan_out);
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input clk;
 input egress_ready;
 output egress_valid;
 output ingress_ready;
 input ingress_valid;
 input pclk;
 input presetn;
 input rst_n;
 input scan_en;
 output step_ack;
 input step_req;
 input [15:0] apb_paddr;
 output [31:0] apb_prdata;
 input [31:0] apb_pwdata;
 output [63:0] egress_data;
 output [1:0] egress_keep;
 input [255:0] ingress_data;
 input [7:0] ingress_keep;
 input [17:0] scan_in;
 output [17:0] scan_out;

 wire tie_low;
 wire tie_high;
 wire ready_q;
 wire egress_q;
 wire ack_q;
 wire spare_q;
 wire pready_q;
 wire pslverr_q;

 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
 TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));

 // Chain 16, four flops on clk
 SDFHx1_ASAP7_75t_R ready_reg (.CLK(clk),
    .QN(ready_q),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_R egress_reg (.CLK(clk),
    .QN(egress_q),
    .D(tie_high),
    .SE(scan_en),
    .SI(ready_q));
 SDFHx1_ASAP7_75t_R ack_reg (.CLK(clk),
    .QN(ack_q),
    .D(tie_high),
    .SE(scan_en),
    .SI(egress_q));
 SDFHx1_ASAP7_75t_R spare_reg (.CLK(clk),
    .QN(spare_q),
    .D(tie_low),
    .SE(scan_en),
    .SI(ack_q));
 INVx1_ASAP7_75t_R ready_out (.A(ready_q),
    .Y(ingress_ready));
 BUFx2_ASAP7_75t_R egress_out (.A(egress_q),
    .Y(egress_valid));
 BUFx2_ASAP7_75t_R ack_out (.A(ack_q),
    .Y(step_ack));
 BUFx2_ASAP7_75t_R scan_out_buffer_16 (.A(spare_q),
    .Y(scan_out[16]));

 // Chain 17, cut at the second flop, and pready_reg without reset
 SDFHx1_ASAP7_75t_R pready_reg (.CLK(pclk),
    .QN(pready_q),
    .D(pready_q),
    .SE(scan_en),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_R pslverr_reg (.CLK(pclk),
    .QN(pslverr_q),
    .D(tie_high),
    .SE(scan_en),
    .SI(tie_low));
 BUFx2_ASAP7_75t_R pready_out (.A(pready_q),
    .Y(apb_pready));
 BUFx2_ASAP7_75t_R pslverr_out (.A(pslverr_q),
    .Y(apb_pslverr));
 BUFx2_ASAP7_75t_R scan_out_buffer_17 (.A(pslverr_q),
    .Y(scan_out[17]));

 // Tiles with chains 0 to 15
 wire [3:0] u_tile_sw_unused_tag;
 wire [31:0] u_tile_sw_unused_rdata;
 wire [9:0] u_tile_sw_unused_neuron;
 wire [5:0] u_tile_sw_unused;
 npe_tile u_tile_sw (.cfg_req_addr({16{tie_low}}),
    .cfg_req_tag({4{tie_low}}),
    .cfg_req_valid(tie_low),
    .cfg_req_wdata({32{tie_low}}),
    .cfg_req_write(tie_low),
    .cfg_rsp_error(u_tile_sw_unused[0]),
    .cfg_rsp_rdata(u_tile_sw_unused_rdata),
    .cfg_rsp_tag(u_tile_sw_unused_tag),
    .cfg_rsp_valid(u_tile_sw_unused[1]),
    .clk(clk),
    .event_data({128{tie_low}}),
    .event_keep({4{tie_low}}),
    .event_mark(tie_low),
    .event_ready(u_tile_sw_unused[2]),
    .event_valid(tie_low),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .spike_neuron(u_tile_sw_unused_neuron),
    .spike_ready(tie_high),
    .spike_valid(u_tile_sw_unused[3]),
    .step_done(u_tile_sw_unused[4]),
    .step_ready(u_tile_sw_unused[5]),
    .step_slot({3{tie_low}}),
    .step_start(tie_low));
 wire [3:0] u_tile_se_unused_tag;
 wire [31:0] u_tile_se_unused_rdata;
 wire [9:0] u_tile_se_unused_neuron;
 wire [5:0] u_tile_se_unused;
 npe_tile u_tile_se (.cfg_req_addr({16{tie_low}}),
    .cfg_req_tag({4{tie_low}}),
    .cfg_req_valid(tie_low),
    .cfg_req_wdata({32{tie_low}}),
    .cfg_req_write(tie_low),
    .cfg_rsp_error(u_tile_se_unused[0]),
    .cfg_rsp_rdata(u_tile_se_unused_rdata),
    .cfg_rsp_tag(u_tile_se_unused_tag),
    .cfg_rsp_valid(u_tile_se_unused[1]),
    .clk(clk),
    .event_data({128{tie_low}}),
    .event_keep({4{tie_low}}),
    .event_mark(tie_low),
    .event_ready(u_tile_se_unused[2]),
    .event_valid(tie_low),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .spike_neuron(u_tile_se_unused_neuron),
    .spike_ready(tie_high),
    .spike_valid(u_tile_se_unused[3]),
    .step_done(u_tile_se_unused[4]),
    .step_ready(u_tile_se_unused[5]),
    .step_slot({3{tie_low}}),
    .step_start(tie_low));
 wire [3:0] u_tile_nw_unused_tag;
 wire [31:0] u_tile_nw_unused_rdata;
 wire [9:0] u_tile_nw_unused_neuron;
 wire [5:0] u_tile_nw_unused;
 npe_tile u_tile_nw (.cfg_req_addr({16{tie_low}}),
    .cfg_req_tag({4{tie_low}}),
    .cfg_req_valid(tie_low),
    .cfg_req_wdata({32{tie_low}}),
    .cfg_req_write(tie_low),
    .cfg_rsp_error(u_tile_nw_unused[0]),
    .cfg_rsp_rdata(u_tile_nw_unused_rdata),
    .cfg_rsp_tag(u_tile_nw_unused_tag),
    .cfg_rsp_valid(u_tile_nw_unused[1]),
    .clk(clk),
    .event_data({128{tie_low}}),
    .event_keep({4{tie_low}}),
    .event_mark(tie_low),
    .event_ready(u_tile_nw_unused[2]),
    .event_valid(tie_low),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .spike_neuron(u_tile_nw_unused_neuron),
    .spike_ready(tie_high),
    .spike_valid(u_tile_nw_unused[3]),
    .step_done(u_tile_nw_unused[4]),
    .step_ready(u_tile_nw_unused[5]),
    .step_slot({3{tie_low}}),
    .step_start(tie_low));
 wire [3:0] u_tile_ne_unused_tag;
 wire [31:0] u_tile_ne_unused_rdata;
 wire [9:0] u_tile_ne_unused_neuron;
 wire [5:0] u_tile_ne_unused;
 npe_tile u_tile_ne (.cfg_req_addr({16{tie_low}}),
    .cfg_req_tag({4{tie_low}}),
    .cfg_req_valid(tie_low),
    .cfg_req_wdata({32{tie_low}}),
    .cfg_req_write(tie_low),
    .cfg_rsp_error(u_tile_ne_unused[0]),
    .cfg_rsp_rdata(u_tile_ne_unused_rdata),
    .cfg_rsp_tag(u_tile_ne_unused_tag),
    .cfg_rsp_valid(u_tile_ne_unused[1]),
    .clk(clk),
    .event_data({128{tie_low}}),
    .event_keep({4{tie_low}}),
    .event_mark(tie_low),
    .event_ready(u_tile_ne_unused[2]),
    .event_valid(tie_low),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .spike_neuron(u_tile_ne_unused_neuron),
    .spike_ready(tie_high),
    .spike_valid(u_tile_ne_unused[3]),
    .step_done(u_tile_ne_unused[4]),
    .step_ready(u_tile_ne_unused[5]),
    .step_slot({3{tie_low}}),
    .step_start(tie_low));

 assign apb_prdata = {32{tie_low}};
 assign egress_data = {64{tie_low}};
 assign egress_keep = {2{tie_low}};
endmodule
