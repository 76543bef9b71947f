// 512 x 32 single-port memory on two fakeram7_256x32 macros.
// Bit 8 of the address selects the macro; the read data passes the bank
// select and is registered at the end of the cycle after the read. both_banks
// writes the same word into both macros, which halves the clearing time.
module sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        write,
    input  logic        both_banks,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic        allowed;
    logic [1:0]  bank_enable;
    logic [31:0] bank_data [2];
    logic        read_pending;
    logic        read_bank;

    // Chip enables stay off in scan shift and test so that shift data never
    // reaches the macros.
    assign allowed = enable && !scan_en && !test_mode;
    assign bank_enable[0] = allowed && (both_banks || !address[8]);
    assign bank_enable[1] = allowed && (both_banks || address[8]);

    for (genvar b = 0; b < 2; b++) begin : g_bank
        fakeram7_256x32 u_macro (
            .rd_out  (bank_data[b]),
            .addr_in (address[7:0]),
            .we_in   (write),
            .wd_in   (write_data),
            .clk     (clk),
            .ce_in   (bank_enable[b])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= allowed && !write;
        end
    end

    always_ff @(posedge clk) begin
        read_bank <= address[8];
        if (read_pending) begin
            read_data <= read_bank ? bank_data[1] : bank_data[0];
        end
    end

endmodule
