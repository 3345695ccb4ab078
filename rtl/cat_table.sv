// ============================================================================
// cat_table.sv    Eight way macros of the bucket table
// ============================================================================

module cat_table (
    input  logic              clk,
    input  logic [7:0]        address0,
    input  logic [7:0]        address1,
    input  logic [7:0]        chip_enable,
    input  logic [7:0]        write_enable,
    input  logic [127:0]      write_data,
    output logic [7:0][127:0] read_data
);

    // Bank 0
    cat_sram_256x128 u_bank0_way0 (
        .clk          (clk),
        .chip_enable  (chip_enable[0]),
        .write_enable (write_enable[0]),
        .address      (address0),
        .write_data   (write_data),
        .read_data    (read_data[0])
    );

    cat_sram_256x128 u_bank0_way1 (
        .clk          (clk),
        .chip_enable  (chip_enable[1]),
        .write_enable (write_enable[1]),
        .address      (address0),
        .write_data   (write_data),
        .read_data    (read_data[1])
    );

    cat_sram_256x128 u_bank0_way2 (
        .clk          (clk),
        .chip_enable  (chip_enable[2]),
        .write_enable (write_enable[2]),
        .address      (address0),
        .write_data   (write_data),
        .read_data    (read_data[2])
    );

    cat_sram_256x128 u_bank0_way3 (
        .clk          (clk),
        .chip_enable  (chip_enable[3]),
        .write_enable (write_enable[3]),
        .address      (address0),
        .write_data   (write_data),
        .read_data    (read_data[3])
    );

    // Bank 1
    cat_sram_256x128 u_bank1_way0 (
        .clk          (clk),
        .chip_enable  (chip_enable[4]),
        .write_enable (write_enable[4]),
        .address      (address1),
        .write_data   (write_data),
        .read_data    (read_data[4])
    );

    cat_sram_256x128 u_bank1_way1 (
        .clk          (clk),
        .chip_enable  (chip_enable[5]),
        .write_enable (write_enable[5]),
        .address      (address1),
        .write_data   (write_data),
        .read_data    (read_data[5])
    );

    cat_sram_256x128 u_bank1_way2 (
        .clk          (clk),
        .chip_enable  (chip_enable[6]),
        .write_enable (write_enable[6]),
        .address      (address1),
        .write_data   (write_data),
        .read_data    (read_data[6])
    );

    cat_sram_256x128 u_bank1_way3 (
        .clk          (clk),
        .chip_enable  (chip_enable[7]),
        .write_enable (write_enable[7]),
        .address      (address1),
        .write_data   (write_data),
        .read_data    (read_data[7])
    );

endmodule
