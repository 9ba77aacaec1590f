library (unit_power_bad) {
    cell ("sky130_fd_sc_hd__buf_1") {
        pin ("A") { direction : "input"; }
        pin ("X") { direction : "output"; function : "(A)"; }
    }
    cell ("sky130_fd_sc_hd__clkbuf_1") {
        pin ("A") { direction : "input"; }
        pin ("X") { direction : "output"; function : "(A)"; }
    }
    cell ("sky130_fd_sc_hd__mux2_1") {
        pin ("A0") { direction : "input"; }
        pin ("A1") { direction : "input"; }
        pin ("S") { direction : "input"; }
        pin ("X") { direction : "output"; function : "(A0&!S) | (A1&S)"; }
    }
    cell ("sky130_fd_sc_hd__dfxtp_1") {
        ff ("IQ","IQ_N") {
            clocked_on : "CLK";
            next_state : "D";
        }
        pin ("CLK") { clock : "true"; direction : "input"; }
        pin ("D") { direction : "input"; }
        pin ("Q") { direction : "output"; function : "IQ"; }
    }
}
