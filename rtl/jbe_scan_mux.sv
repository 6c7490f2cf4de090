// ----------------------------------------------------------------
//  jbe_scan_mux.sv    test-mode select of one scan output
// ----------------------------------------------------------------

module jbe_scan_mux (
    input  logic data_in,
    input  logic scan_in,
    input  logic test_mode,
    output logic data_out
);

    // A kit cell, so that synthesis keeps the select while the scan
    // input is still tied low
    sg13g2_mux2_1 u_mux (
        .A0 (data_in),
        .A1 (scan_in),
        .S  (test_mode),
        .X  (data_out)
    );

endmodule
