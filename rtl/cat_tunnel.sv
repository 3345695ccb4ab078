// ============================================================================
// cat_tunnel.sv    Tunnel descriptor read and result assembly
// ============================================================================

module cat_tunnel (
    input  logic         clk,
    input  logic         rst_n,

    // Selected entry at E6
    input  logic         lookup_e6,
    input  logic         hit_e6,
    input  logic [47:0]  fields_e6,
    input  logic         corrected_e6,
    input  logic         uncorrectable_e6,
    input  logic [15:0]  port_e6,
    input  logic [19:0]  tag_e6,

    // Clear after a core reset
    input  logic         clear,
    input  logic [7:0]   clear_row,

    // Indirect access
    input  logic         indirect_pending,
    input  logic         indirect_write,
    input  logic [7:0]   indirect_row,
    input  logic [63:0]  indirect_write_data,
    output logic         indirect_grant,
    output logic         indirect_done,
    output logic [63:0]  indirect_read_data,

    // Result port
    output logic         res_valid,
    output logic [111:0] res_data,

    // Counter strobes
    output logic         count_lookup,
    output logic         count_hit,
    output logic         count_miss,
    output logic         count_corrected,
    output logic         count_uncorrectable
);

    logic         lookup_read;
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [63:0]  write_data;
    logic [63:0]  read_data;

    logic         valid_e7;
    logic         read_e7;
    logic         hit_e7;
    logic [1:0]   role_e7;
    logic [11:0]  vlan_e7;
    logic [9:0]   policy_e7;
    logic         mismatch_e7;
    logic         corrected_e7;
    logic         uncorrectable_e7;
    logic [19:0]  tag_e7;

    logic         valid_e8;
    logic [63:0]  descriptor_e8;
    logic         hit_e8;
    logic [1:0]   role_e8;
    logic [11:0]  vlan_e8;
    logic [9:0]   policy_e8;
    logic         mismatch_e8;
    logic         corrected_e8;
    logic         uncorrectable_e8;
    logic [19:0]  tag_e8;

    logic         valid_e9;
    logic         corrected_e9;
    logic         uncorrectable_e9;
    logic [111:0] result_e9;

    // ----------------------------------------------------------------------------
    // Tunnel macro (sampled at E7)
    // ----------------------------------------------------------------------------

    // An indirect access takes a cycle whose tunnel stage carries no lookup,
    // hit or miss.
    assign lookup_read    = lookup_e6 && hit_e6;
    assign indirect_grant = indirect_pending && !lookup_e6 && !clear;
    assign chip_enable    = clear || lookup_read || indirect_grant;
    assign write_enable   = clear || (indirect_grant && indirect_write);

    always_comb begin
        address    = indirect_row;
        write_data = indirect_write_data;
        if (lookup_read) begin
            address = fields_e6[9:2];
        end
        if (clear) begin
            address    = clear_row;
            write_data = '0;
        end
    end

    cat_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

    // ----------------------------------------------------------------------------
    // E7
    // ----------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_e7         <= 1'b0;
            read_e7          <= 1'b0;
            indirect_done    <= 1'b0;
            corrected_e7     <= 1'b0;
            uncorrectable_e7 <= 1'b0;
        end else begin
            valid_e7         <= lookup_e6;
            read_e7          <= lookup_read && !clear;
            indirect_done    <= indirect_grant;
            corrected_e7     <= corrected_e6;
            uncorrectable_e7 <= uncorrectable_e6;
        end
    end

    always_ff @(posedge clk) begin
        hit_e7           <= hit_e6;
        role_e7          <= fields_e6[1:0];
        vlan_e7          <= fields_e6[21:10];
        policy_e7        <= fields_e6[47:38];
        mismatch_e7      <= hit_e6 && (fields_e6[37:22] != port_e6);
        tag_e7           <= tag_e6;
    end

    assign indirect_read_data = read_data;

    // ----------------------------------------------------------------------------
    // E8
    // ----------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_e8         <= 1'b0;
            corrected_e8     <= 1'b0;
            uncorrectable_e8 <= 1'b0;
        end else begin
            valid_e8         <= valid_e7;
            corrected_e8     <= corrected_e7;
            uncorrectable_e8 <= uncorrectable_e7;
        end
    end

    always_ff @(posedge clk) begin
        descriptor_e8    <= read_data & {64{read_e7}};
        hit_e8           <= hit_e7;
        role_e8          <= role_e7;
        vlan_e8          <= vlan_e7;
        policy_e8        <= policy_e7;
        mismatch_e8      <= mismatch_e7;
        tag_e8           <= tag_e7;
    end

    // ----------------------------------------------------------------------------
    // E9 and E10
    // ----------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_e9         <= 1'b0;
            corrected_e9     <= 1'b0;
            uncorrectable_e9 <= 1'b0;
        end else begin
            valid_e9         <= valid_e8;
            corrected_e9     <= corrected_e8;
            uncorrectable_e9 <= uncorrectable_e8;
        end
    end

    always_ff @(posedge clk) begin
        result_e9 <= {tag_e8, uncorrectable_e8, corrected_e8, mismatch_e8, hit_e8,
                      role_e8, policy_e8, vlan_e8, descriptor_e8};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data  <= '0;
        end else begin
            res_valid <= valid_e9;
            res_data  <= result_e9 & {112{valid_e9}};
        end
    end

    assign count_lookup        = valid_e9;
    assign count_hit           = valid_e9 && result_e9[88];
    assign count_miss          = valid_e9 && !result_e9[88];
    assign count_corrected     = corrected_e9;
    assign count_uncorrectable = uncorrectable_e9;

endmodule
