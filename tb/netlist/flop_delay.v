// Scan flops of the kit with a clock-to-output delay, for zero-delay netlist simulation.
`timescale 1ns/1ps

// The kit's models switch in zero time, so a flop behind a deeper clock
// buffer chain would take its neighbour's new value at the same edge. The
// netlist benches rename every flop to one of these wrappers, whose 10 ps
// output delay puts every data change after every clock edge.

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = cell_qn;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = cell_qn;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = cell_qn;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.01 QN = cell_qn;
endmodule
