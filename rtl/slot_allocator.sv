// Free map of the 256 buffer slots and the lowest free slot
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
    // is seen in alloc_slot three cycles later, just in time for the next take.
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

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            alloc_ok <= 1'b0;
        end else begin
            alloc_ok <= |group_free;
        end
        alloc_slot <= {first_group, group_lowest[first_group]};
    end

    // free count
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            free_slots <= 9'd256;
        end else begin
            free_slots <= free_slots + 9'(release_valid) + 9'(drop_valid) - 9'(take);
        end
    end

    take_free: assert property (@(posedge clk) disable iff (!reset_n) !take || free_map[alloc_slot]);
    release_used: assert property (@(posedge clk) disable iff (!reset_n) !release_valid || !free_map[release_slot]);
    drop_used: assert property (@(posedge clk) disable iff (!reset_n) !drop_valid || !free_map[drop_slot]);

endmodule
