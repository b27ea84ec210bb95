// Formal model of the library's clock gate, open in every cycle
//
// A register behind it loads in every cycle instead of only when enabled. In
// the fill unit these registers hold beat data, write data and write
// addresses, and its control reads only the beat buffer's head, which with the
// gate open is a fresh free value from the fill port in every cycle. That
// covers every sequence the real gate can give, and more.
module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    assign GCLK = CLK;

endmodule
