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

    localparam int BYTES = 4;

    logic             event_read;
    logic             add_write;
    logic [31:0]      increment;
    logic [31:0]      sum;
    logic [BYTES:0]   carry;
    logic [31:0]      saturated;
    logic             enable;
    logic             write;
    logic [8:0]       address;
    logic [31:0]      write_data;

    assign event_read = slot[1] && event_valid;
    assign add_write = slot[3] && event_write;

    // saturating add
    // Each byte is added both without and with a carry in, and the carries
    // only pick between the two sums. The sums are kept as nets of their own,
    // since synthesis otherwise joins the bytes into one carry chain through
    // all 32 bits, which does not fit the s3 path to the macro.
    assign increment = {18'd0, event_increment};
    assign carry[0] = 1'b0;

    for (genvar b = 0; b < BYTES; b++) begin : g_byte
        (* keep *) logic [8:0] plain;
        (* keep *) logic [8:0] carried;

        assign plain = {1'b0, read_data[b*8 +: 8]} + {1'b0, increment[b*8 +: 8]};
        assign carried = {1'b0, read_data[b*8 +: 8]} + {1'b0, increment[b*8 +: 8]} + 9'd1;
        assign carry[b+1] = carry[b] ? carried[8] : plain[8];
        assign sum[b*8 +: 8] = carry[b] ? carried[7:0] : plain[7:0];
    end

    assign saturated = carry[BYTES] ? 32'hffff_ffff : sum;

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
