module hsp_data_array (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         write_valid,
    input  logic [5:0]   write_set,
    input  logic [1:0]   write_way,
    input  logic [511:0] write_line,

    input  logic         read_valid,
    input  logic [5:0]   read_set,
    input  logic [1:0]   read_way,
    output logic [511:0] read_line
);

    logic         chip_enable;
    logic [7:0]   address;
    logic [511:0] macro_data;
    logic         read_issued;
    logic         read_clk;

    // one port, shared by fill writes and release reads
    assign chip_enable = write_valid | read_valid;
    assign address = write_valid ? {write_set, write_way} : {read_set, read_way};

    for (genvar part = 0; part < 4; part++) begin : g_macro
        hsp_sram_256x128 u_sram (
            .clk          (clk),
            .chip_enable  (chip_enable),
            .write_enable (write_valid),
            .address      (address),
            .write_data   (write_line[128*part +: 128]),
            .read_data    (macro_data[128*part +: 128])
        );
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            read_issued <= 1'b0;
        else
            read_issued <= read_valid;
    end

    // read data register
    hsp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_line <= macro_data;
    end

    // assertions are armed once reset_n has been seen low for the minimum reset length, because
    // every register may start at any value; both variables start at zero in simulation only
    logic [3:0] reset_low_cycles = 4'd0;
    logic       checks_armed = 1'b0;

    always @(posedge clk) begin
        if (reset_n)
            reset_low_cycles <= 4'd0;
        else if (reset_low_cycles != 4'd8)
            reset_low_cycles <= reset_low_cycles + 4'd1;
        if (reset_low_cycles == 4'd8)
            checks_armed <= 1'b1;
    end

    // fill and release never meet at the port
    always @(posedge clk) begin
        if (checks_armed && reset_n)
            assert (!(write_valid && read_valid));
    end

endmodule
