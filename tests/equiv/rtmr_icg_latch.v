module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  CLK,
    input  ENA,
    input  SE
);

    reg open;

    always @*
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule
