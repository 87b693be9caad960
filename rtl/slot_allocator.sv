// Free map of the 256 buffer slots, the lowest free slot and the latest returned one
module slot_allocator (
    input  logic       clk,
    input  logic       reset_n,

    input  logic       take,
    input  logic       release_valid,
    input  logic [7:0] release_slot,
    input  logic       drop_valid,
    input  logic [7:0] drop_slot,

    output logic [7:0] alloc_slot,
    output logic       alloc_ok,
    output logic [8:0] free_slots
);

    function automatic logic [3:0] lowest_set(input logic [15:0] bits);
        lowest_set = 4'd0;
        for (int i = 15; i >= 0; i--) begin
            if (bits[i]) begin
                lowest_set = 4'(i);
            end
        end
    endfunction

    // free map
    logic [255:0] free_map;
    logic [255:0] taken;
    logic [255:0] returned;

    always_comb begin
        taken = '0;
        taken[alloc_slot] = take;
        returned = '0;
        returned[release_slot] = release_valid;
        returned[drop_slot] = returned[drop_slot] | drop_valid;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            free_map <= '1;
        end else begin
            free_map <= (free_map | returned) & ~taken;
        end
    end

    // The search takes two cycles, lowest slot of each group and then the lowest group, so a take
    // is seen in search_slot three cycles later, just in time for the next take.
    logic [15:0] group_free;
    logic [3:0]  group_lowest [16];
    logic [3:0]  first_group;

    always_ff @(posedge clk) begin
        for (int g = 0; g < 16; g++) begin
            if (!reset_n) begin
                group_free[g] <= 1'b0;
            end else begin
                group_free[g] <= |free_map[16 * g +: 16];
            end
            group_lowest[g] <= lowest_set(free_map[16 * g +: 16]);
        end
    end

    assign first_group = lowest_set(group_free);

    logic [7:0] search_slot;
    logic       search_ok;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            search_ok <= 1'b0;
        end else begin
            search_ok <= |group_free;
        end
        search_slot <= {first_group, group_lowest[first_group]};
    end

    // A slot returned in the last two cycles is not in the search yet, so the latest returned slot is kept
    // aside and offered when the search finds none. Returns come at the end of phase 2, and a block checked
    // in phase 0 or 1 would otherwise be refused while that slot is free.
    logic       spare_valid;
    logic [7:0] spare_slot;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            spare_valid <= 1'b0;
        end else if (drop_valid || release_valid) begin
            spare_valid <= 1'b1;
        end else if (take && alloc_slot == spare_slot) begin
            spare_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (drop_valid) begin
            spare_slot <= drop_slot;
        end else if (release_valid) begin
            spare_slot <= release_slot;
        end
    end

    assign alloc_ok = search_ok | spare_valid;
    assign alloc_slot = search_ok ? search_slot : spare_slot;

    // free count
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            free_slots <= 9'd256;
        end else begin
            free_slots <= free_slots + 9'(release_valid) + 9'(drop_valid) - 9'(take);
        end
    end

    // Takes are at least three cycles apart, which lets the search lag a take by two cycles. Outside those
    // two cycles a slot is offered exactly while one is free.
    take_spacing: assert property (@(posedge clk) disable iff (!reset_n) !take || !($past(take) || $past(take, 2)));
    offered_while_free: assert property (@(posedge clk) disable iff (!reset_n)
        !($past(reset_n) && $past(reset_n, 2)) || $past(take) || $past(take, 2) || alloc_ok == |free_map);
    spare_free: assert property (@(posedge clk) disable iff (!reset_n) !spare_valid || free_map[spare_slot]);
    take_free: assert property (@(posedge clk) disable iff (!reset_n) !take || free_map[alloc_slot]);
    release_used: assert property (@(posedge clk) disable iff (!reset_n) !release_valid || !free_map[release_slot]);
    drop_used: assert property (@(posedge clk) disable iff (!reset_n) !drop_valid || !free_map[drop_slot]);

endmodule
