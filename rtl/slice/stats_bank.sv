// One statistics counter for the 512 circuits of a slice.
// The descriptor's counter is read in s1 and written back in s3 with the
// saturating sum; a host read is taken in s4 and cleared by a write of zero in
// s0, so the two read-modify-writes never overlap.
module stats_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [5:0]  slot,
    // verilator lint_on UNUSEDSIGNAL

    input  logic        clear_active,
    input  logic [7:0]  clear_address,

    input  logic        event_valid,
    input  logic [8:0]  event_circuit,
    input  logic        event_write,
    input  logic [13:0] event_increment,

    input  logic        host_read,
    input  logic        host_clear,
    input  logic [8:0]  host_circuit,

    output logic [31:0] read_data
);

    logic        event_read;
    logic        add_write;
    logic [14:0] low_sum;
    logic [17:0] high_plus;
    logic        high_full;
    logic [31:0] saturated;
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [31:0] write_data;

    assign event_read = slot[1] && event_valid;
    assign add_write = slot[3] && event_write;

    // The increment has 14 bits, so the upper 18 bits only take a carry: they
    // are incremented beside the low add and picked by its carry, which keeps
    // the s3 path to the macro short.
    assign low_sum = {1'b0, read_data[13:0]} + {1'b0, event_increment};
    assign high_plus = read_data[31:14] + 18'd1;
    assign high_full = &read_data[31:14];

    always_comb begin
        if (!low_sum[14]) begin
            saturated = {read_data[31:14], low_sum[13:0]};
        end else if (high_full) begin
            saturated = 32'hffff_ffff;
        end else begin
            saturated = {high_plus, low_sum[13:0]};
        end
    end

    assign enable = clear_active || event_read || add_write || host_read || host_clear;
    assign write = clear_active || add_write || host_clear;
    assign write_data = slot[3] ? saturated : 32'd0;

    // address by slot: event in s1 and s3, host in s4 and s0
    always_comb begin
        if (clear_active) begin
            address = {1'b0, clear_address};
        end else if (slot[1] || slot[3]) begin
            address = event_circuit;
        end else begin
            address = host_circuit;
        end
    end

    sram_512x32 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .enable     (enable),
        .write      (write),
        .both_banks (clear_active),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

endmodule
