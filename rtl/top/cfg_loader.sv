// Sends the profile and aging values of the host registers to the core. Each
// of the 16 values has a pending bit, set by a host write to it and set for
// all of them by a core reset and while the axi_clk domain is in reset; one
// pending value is picked per cycle and read from the host registers in the
// next, when it is sent. cfg_loaded rises once nothing is pending after a core reset and
// stays up through an axi_clk reset; loaded also waits for the reload that
// follows an axi_clk reset and feeds the core-ready status.
module cfg_loader (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            axi_in_reset,
    input  logic            axi_edge,

    input  logic            write_valid,
    input  logic [3:0]      write_index,
    input  logic [8*7-1:0]  profile_entry,
    input  logic [8*7-1:0]  profile_exit,
    input  logic [8*24-1:0] aging_period,

    output logic            cfg_valid,
    output logic [2:0]      cfg_profile,
    output logic [6:0]      cfg_entry,
    output logic [6:0]      cfg_exit,
    output logic            cfg_loaded,
    output logic            loaded,

    output logic [7:0]      aging_load,
    output logic [23:0]     aging_value
);

    logic [15:0] pending;
    logic [15:0] pending_next;
    logic [3:0]  index;
    logic        any;
    logic        take;
    logic        pick_q;
    logic [3:0]  pick_index_q;
    logic        cfg_valid_q;
    logic [2:0]  cfg_profile_q;
    logic [6:0]  cfg_entry_q;
    logic [6:0]  cfg_exit_q;
    logic        cfg_loaded_q;
    logic        loaded_q;
    logic [7:0]  aging_load_q;
    logic [23:0] aging_value_q;

    // lowest pending value first
    always_comb begin
        any = |pending;
        index = 4'd0;
        for (int i = 15; i >= 0; i = i - 1) begin
            if (pending[i]) begin
                index = 4'(i);
            end
        end
    end

    assign take = axi_edge && write_valid;

    // A host write in the same cycle as the send of its value sets the bit
    // again, so the new value follows.
    always_comb begin
        pending_next = pending;
        if (any) begin
            pending_next[index] = 1'b0;
        end
        if (take) begin
            pending_next[write_index] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || axi_in_reset) begin
            pending <= '1;
            loaded_q <= 1'b0;
        end else begin
            pending <= pending_next;
            loaded_q <= loaded_q || (!any && !pick_q);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_loaded_q <= 1'b0;
        end else if (!axi_in_reset) begin
            cfg_loaded_q <= cfg_loaded_q || (!any && !pick_q);
        end
    end

    // pick, then read and send
    always_ff @(posedge clk) begin
        if (!rst_n || axi_in_reset) begin
            pick_q <= 1'b0;
            cfg_valid_q <= 1'b0;
            aging_load_q <= '0;
        end else begin
            pick_q <= any;
            cfg_valid_q <= pick_q && !pick_index_q[3];
            aging_load_q <= (pick_q && pick_index_q[3]) ? 8'd1 << pick_index_q[2:0] : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (any) begin
            pick_index_q <= index;
        end
        if (pick_q) begin
            cfg_profile_q <= pick_index_q[2:0];
            cfg_entry_q <= profile_entry[pick_index_q[2:0]*7 +: 7];
            cfg_exit_q <= profile_exit[pick_index_q[2:0]*7 +: 7];
            aging_value_q <= aging_period[pick_index_q[2:0]*24 +: 24];
        end
    end

    assign cfg_valid = cfg_valid_q;
    assign cfg_profile = cfg_profile_q;
    assign cfg_entry = cfg_entry_q;
    assign cfg_exit = cfg_exit_q;
    assign cfg_loaded = cfg_loaded_q;
    assign loaded = loaded_q;
    assign aging_load = aging_load_q;
    assign aging_value = aging_value_q;

endmodule
