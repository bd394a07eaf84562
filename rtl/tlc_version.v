// Release number in tie cells
module tlc_version (
    output wire [7:0] version
);

    // Tie each bit through its own cell
    // A later metal-only change can set the release number by moving one
    // bit's load to a spare tie cell of the other kind. Version 2 came that
    // way in release 1.4, so u_bit_0 ties bit 1 high and u_bit_1 ties bit 0
    // low.
    TIEHIx1_ASAP7_75t_L u_bit_0 (.H (version[1]));
    TIELOx1_ASAP7_75t_L u_bit_1 (.L (version[0]));
    TIELOx1_ASAP7_75t_L u_bit_2 (.L (version[2]));
    TIELOx1_ASAP7_75t_L u_bit_3 (.L (version[3]));
    TIELOx1_ASAP7_75t_L u_bit_4 (.L (version[4]));
    TIELOx1_ASAP7_75t_L u_bit_5 (.L (version[5]));
    TIELOx1_ASAP7_75t_L u_bit_6 (.L (version[6]));
    TIELOx1_ASAP7_75t_L u_bit_7 (.L (version[7]));

endmodule
