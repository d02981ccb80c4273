// -----------------------------------------------------------------------------
// clock_gate_cells.v
// Clock gate cells for gate-level activity runs
// -----------------------------------------------------------------------------

// Cell models taken from Liberty leave out the clock gates, whose latch is
// given as a state table. These follow that table: the enable is held while
// CLK is high.

`timescale 1ns/1ps

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
    input  GATE;
    input  SCE;
    input  CLK;
    output GCLK;

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
    input  GATE;
    input  CLK;
    output GCLK;

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE;
    end

    assign GCLK = CLK & enable;
endmodule
