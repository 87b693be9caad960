// Valid/ready rules of one egress port

module osu_egress_checker (
    input logic         clk,
    input logic         active,
    input logic         valid,
    input logic         ready,
    input logic [255:0] data,
    input logic         first,
    input logic         last,
    input logic [10:0]  service,
    input logic [38:0]  rate
);

  property word_held;
    @(posedge clk) disable iff (!active)
      valid && !ready |=> valid && $stable(data) && $stable(first) && $stable(last) && $stable(service)
                          && $stable(rate);
  endproperty

  property flags_exclusive;
    @(posedge clk) disable iff (!active)
      valid |-> !(first && last);
  endproperty

  property no_unknown_valid;
    @(posedge clk) disable iff (!active)
      !$isunknown(valid);
  endproperty

  word_held_check: assert property (word_held)
    else $error("BENCH FAIL: %m: word changed or withdrawn before it was taken");

  flags_check: assert property (flags_exclusive)
    else $error("BENCH FAIL: %m: first and last on one word");

  valid_known_check: assert property (no_unknown_valid)
    else $error("BENCH FAIL: %m: valid unknown");

endmodule
