// Clocks and APB requests shared with the bench's register agent

interface osu_bench_if;
  logic core_clk;
  logic pclk;
  logic tod_clk;
  longint cycle;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
endinterface

// APB reply, kept apart from the driven signals because a reply that follows
// psel combinationally would otherwise never settle in the simulator
interface osu_apb_reply_if;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
endinterface
