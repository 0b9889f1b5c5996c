// Zero-delay models of the kit's sequential and physical-only cells, RVT names. The
// power script makes the LVT and SLVT copies at run time.

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK)
        QN <= ~D;
endmodule

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

// Clock gates, latch open while CLK is low
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;
endmodule

// Physical-only cells
module TAPCELL_ASAP7_75t_R;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx2b_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule
