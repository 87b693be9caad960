// APB bridge with the reset synchronizers that feed it, wired as in osu_switch
module reset_race_top (
    input  logic        pclk,
    input  logic        core_clk,
    input  logic        presetn,
    input  logic        core_rst_n,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // register file side
    input  logic        core_busy,
    output logic        register_request,
    output logic        register_write,
    output logic [11:0] register_address,
    output logic [31:0] register_write_data,
    input  logic        register_done,
    input  logic [31:0] register_read_data,
    input  logic        register_error
);

    logic core_reset_n;
    logic pclk_reset_n;
    logic core_reset_seen_in_pclk_n;
    logic pclk_reset_seen_in_core_n;

    reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .raw_reset_n (core_rst_n),
        .test_mode   (1'b0),
        .reset_n     (core_reset_n),
        .caught_n    ()
    );

    reset_sync u_pclk_reset_sync (
        .clk         (pclk),
        .raw_reset_n (presetn),
        .test_mode   (1'b0),
        .reset_n     (),
        .caught_n    (pclk_reset_n)
    );

    reset_sync u_core_reset_to_pclk (
        .clk         (pclk),
        .raw_reset_n (core_rst_n),
        .test_mode   (1'b0),
        .reset_n     (core_reset_seen_in_pclk_n),
        .caught_n    ()
    );

    reset_sync u_pclk_reset_to_core (
        .clk         (core_clk),
        .raw_reset_n (presetn),
        .test_mode   (1'b0),
        .reset_n     (pclk_reset_seen_in_core_n),
        .caught_n    ()
    );

    apb_bridge u_apb_bridge (
        .pclk                (pclk),
        .pclk_reset_n        (pclk_reset_n),
        .core_reset_seen_n   (core_reset_seen_in_pclk_n),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .pclk_reset_seen_n   (pclk_reset_seen_in_core_n),
        .core_busy           (core_busy),
        .register_request    (register_request),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_done       (register_done),
        .register_read_data  (register_read_data),
        .register_error      (register_error)
    );

endmodule
