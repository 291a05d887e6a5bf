// A full adder whose sum goes to a register and whose carry drives a loaded net, so that the slowest way from
// ci to the register runs CI -> CON -> SN, through the cell's arc from one output pin to another.
module fa_case (clk, a, b, ci, q, co);
    input clk, a, b, ci;
    output q, co;
    wire con, sn;
    FAx1_ASAP7_75t_L u_fa (.A(a), .B(b), .CI(ci), .CON(con), .SN(sn));
    DFFHQNx1_ASAP7_75t_L r_sn (.CLK(clk), .D(sn), .QN(q));
    INVx1_ASAP7_75t_L u_co (.A(con), .Y(co));
endmodule
