// Bad hand-off views case, netlist with supplies: it lacks vssd1 and ties a ground pin to a signal

module views_bad (clk_ramp,
    clk_ring,
    ring_out_valid,
    scan_en,
    vccd1,
    ring_in_data,
    trim0);
 input clk_ramp;
 input clk_ring;
 output ring_out_valid;
 input scan_en;
 inout vccd1;
 input [1:0] ring_in_data;
 output [1:0] trim0;

 views_bad_sram u_sram (.clk(clk_ramp),
    .vccd1(vccd1),
    .vssd1(vssd1));
 views_bad_buf \u_buf[0]  (.A(ring_in_data[0]),
    .X(trim0[0]),
    .VGND(scan_en),
    .VPWR(vccd1));
 views_bad_buf \u_buf[1]  (.A(ring_in_data[1]),
    .X(trim0[1]),
    .VGND(vssd1),
    .VPWR(vccd1));
endmodule
