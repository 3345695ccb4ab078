// ============================================================================
// ICGx1_ASAP7_75t_L.sv    Behavioural model of the integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg    enable_latched;

    // Latch open while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched <= ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
