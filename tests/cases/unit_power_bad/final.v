module guapore_qec (clk_dsp,
    enable,
    data,
    result);
 input clk_dsp;
 input enable;
 input [1:0] data;
 output [1:0] result;

 wire clknet_0_clk_dsp;
 wire _01_;
 wire _02_;
 wire \u_fit.coeff_q[0] ;
 wire \u_fit.coeff_q[1] ;

 sky130_fd_sc_hd__clkbuf_1 clkbuf_0_clk_dsp (.A(clk_dsp),
    .X(clknet_0_clk_dsp));
 sky130_fd_sc_hd__mux2_1 _03_ (.A0(\u_fit.coeff_q[0] ),
    .A1(data[0]),
    .S(enable),
    .X(_01_));
 sky130_fd_sc_hd__mux2_1 _04_ (.A0(\u_fit.coeff_q[1] ),
    .A1(data[1]),
    .S(enable),
    .X(_02_));
 sky130_fd_sc_hd__dfxtp_1 \u_fit.coeff_q[0]$_DFFE_PP_  (.CLK(clknet_0_clk_dsp),
    .D(_01_),
    .Q(\u_fit.coeff_q[0] ));
 sky130_fd_sc_hd__dfxtp_1 \u_fit.coeff_q[1]$_DFFE_PP_  (.CLK(clknet_0_clk_dsp),
    .D(_02_),
    .Q(\u_fit.coeff_q[1] ));
 sky130_fd_sc_hd__buf_1 output1 (.A(\u_fit.coeff_q[0] ),
    .X(result[0]));
 sky130_fd_sc_hd__buf_1 output2 (.A(\u_fit.coeff_q[1] ),
    .X(result[1]));
 sky130_fd_sc_hd__fill_1 FILLER_0_0 ();
endmodule
