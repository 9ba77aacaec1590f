// Bad hand-off views case, netlist without supplies: it has a supply port, lacks scan_en and
// u_buf[1], holds an instance that the DEF lacks and ties a supply pin

module views_bad (clk_ramp,
    clk_ring,
    ring_out_valid,
    vccd1,
    ring_in_data,
    trim0);
 input clk_ramp;
 input clk_ring;
 output ring_out_valid;
 inout vccd1;
 input [1:0] ring_in_data;
 output [1:0] trim0;

 views_bad_sram u_sram (.clk(clk_ramp));
 views_bad_buf \u_buf[0]  (.A(ring_in_data[0]),
    .X(trim0[0]),
    .VPWR(vccd1));
 views_bad_buf u_extra (.A(ring_in_data[1]),
    .X(trim0[1]));
endmodule
