// ============================================================================
// cat_bank_port.sv    Row select, enables and write word of the ways
// ============================================================================

module cat_bank_port (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         core_reset,

    // Owner of slot t
    input  logic         lookup_read,
    input  logic [7:0]   lookup_row0,
    input  logic [7:0]   lookup_row1,
    input  logic         clear,
    input  logic [7:0]   clear_row,
    input  logic         engine_read,
    input  logic         engine_named,
    input  logic         engine_bank,
    input  logic [1:0]   engine_way,
    input  logic [7:0]   engine_row0,
    input  logic [7:0]   engine_row1,
    input  logic         indirect_read,
    input  logic         indirect_bank,
    input  logic [1:0]   indirect_way,
    input  logic [7:0]   indirect_row,
    input  logic         write,
    input  logic         write_bank,
    input  logic [1:0]   write_way,
    input  logic [7:0]   write_row,
    input  logic [119:0] write_data,
    input  logic         inject,
    input  logic [6:0]   inject_bit_a,
    input  logic [6:0]   inject_bit_b,
    input  logic         inject_double,

    // Macro pins, sampled at E2
    output logic [7:0]   address0,
    output logic [7:0]   address1,
    output logic [7:0]   chip_enable,
    output logic [7:0]   write_enable,
    output logic [127:0] write_word
);

    logic [7:0]   row0_next;
    logic [7:0]   row1_next;
    logic [7:0]   enable_next;
    logic [7:0]   write_next;
    logic         data_clock;
    logic [119:0] data_e1;
    logic         inject_e1;
    logic [6:0]   bit_a_e1;
    logic [6:0]   bit_b_e1;
    logic         double_e1;
    logic [7:0]   check;
    logic [127:0] flip;

    // ----------------------------------------------------------------------------
    // Rows and enables (E1)
    // ----------------------------------------------------------------------------

    always_comb begin
        row0_next   = lookup_row0;
        row1_next   = lookup_row1;
        enable_next = {8{lookup_read}};
        write_next  = '0;
        if (engine_read) begin
            row0_next   = engine_row0;
            row1_next   = engine_row1;
            enable_next = engine_named ? 8'(1) << {engine_bank, engine_way} : 8'hFF;
        end
        if (indirect_read) begin
            row0_next   = indirect_row;
            row1_next   = indirect_row;
            enable_next = 8'(1) << {indirect_bank, indirect_way};
        end
        if (write) begin
            row0_next   = write_row;
            row1_next   = write_row;
            enable_next = 8'(1) << {write_bank, write_way};
            write_next  = enable_next;
        end
        if (clear) begin
            row0_next   = clear_row;
            row1_next   = clear_row;
            enable_next = 8'hFF;
            write_next  = 8'hFF;
        end
    end

    always_ff @(posedge clk) begin
        address0 <= row0_next;
        address1 <= row1_next;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            chip_enable  <= '0;
            write_enable <= '0;
        end else begin
            chip_enable  <= enable_next;
            write_enable <= write_next;
        end
    end

    // ----------------------------------------------------------------------------
    // Write word
    // ----------------------------------------------------------------------------

    cat_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write || clear || core_reset),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
        data_e1   <= clear ? 120'd0 : write_data;
        inject_e1 <= write && inject && !core_reset;
        bit_a_e1  <= inject_bit_a;
        bit_b_e1  <= inject_bit_b;
        double_e1 <= inject_double;
    end

    // Check bits are encoded between E1 and the macro pins. The injected flip
    // is applied to the stored word only, never to the window copy.
    cat_ecc_encode u_encode (
        .data  (data_e1),
        .check (check)
    );

    always_comb begin
        for (int i = 0; i < 128; i++) begin
            flip[i] = inject_e1 && ((bit_a_e1 == 7'(i)) || (double_e1 && (bit_b_e1 == 7'(i))));
        end
    end

    assign write_word = {check, data_e1} ^ flip;

endmodule
