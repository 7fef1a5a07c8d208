// Glitch-free core clock selection between clk_hi, clk_lo and the scan clock.
module pim_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_sel,                // 0 selects clk_hi, 1 selects clk_lo
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk,
  output logic lo_active               // clk_lo leg holds the token with its gate on
);

  // Each leg runs on the falling edge of its own clock, so a gate enable
  // changes only while that clock is low. One token passes between the legs
  // by a four-phase handshake (give, take). A leg enables its gate only while
  // it holds the token, and offers the token only after its enable has been
  // low for one falling edge. There is no asynchronous clear. rst_n reaches
  // each leg through its own synchronizer and makes the legs act as if
  // clk_sel were 0, so the core clock runs on clk_hi during reset.

  // CLK_HI LEG
  logic hi_run;                        // synchronized rst_n
  logic hi_sel;
  logic hi_sees_give;                  // lo_give in the clk_hi domain
  logic hi_sees_take;
  logic hi_enable;
  logic hi_token;
  logic hi_give;
  logic hi_take;
  logic hi_wanted;
  logic hi_offer;

  // CLK_LO LEG
  logic lo_run;
  logic lo_sel;
  logic lo_sees_give;
  logic lo_sees_take;
  logic lo_enable;
  logic lo_token;
  logic lo_give;
  logic lo_take;
  logic lo_wanted;
  logic lo_offer;

  // CLK_HI LEG
  pim_sync #(.WIDTH(2), .NEGEDGE(1'b1)) u_hi_input_sync (
    .clk(clk_hi),
    .d({rst_n, clk_sel}),
    .q({hi_run, hi_sel})
  );

  pim_sync #(.WIDTH(2), .NEGEDGE(1'b1)) u_hi_token_sync (
    .clk(clk_hi),
    .d({lo_give, lo_take}),
    .q({hi_sees_give, hi_sees_take})
  );

  assign hi_wanted = ~(hi_run & hi_sel);
  assign hi_offer = hi_token & ~hi_wanted & ~hi_enable & ~hi_give & ~hi_take & ~hi_sees_take;

  // The clk_hi leg takes every token offered, including the one that the
  // clk_lo leg offers when it parks in reset, whether it holds one or not.
  always_ff @(negedge clk_hi) begin
    hi_enable <= hi_token & hi_wanted;
    hi_token <= (hi_token & ~hi_offer) | hi_sees_give;
    hi_take <= hi_sees_give;
    if (hi_offer) begin
      hi_give <= 1'b1;
    end else if (hi_sees_take) begin
      hi_give <= 1'b0;
    end
  end

  // CLK_LO LEG
  pim_sync #(.WIDTH(2), .NEGEDGE(1'b1)) u_lo_input_sync (
    .clk(clk_lo),
    .d({rst_n, clk_sel}),
    .q({lo_run, lo_sel})
  );

  pim_sync #(.WIDTH(2), .NEGEDGE(1'b1)) u_lo_token_sync (
    .clk(clk_lo),
    .d({hi_give, hi_take}),
    .q({lo_sees_give, lo_sees_take})
  );

  assign lo_wanted = lo_run & lo_sel;
  assign lo_offer = lo_token & ~lo_wanted & ~lo_enable & ~lo_give & ~lo_sees_take;

  // In reset the clk_lo leg parks one falling edge after its enable is low:
  // it drops its token, offers one to the clk_hi leg and acknowledges any
  // offer from it, all at one edge. Whatever the state before (power-up
  // included), the clk_hi leg then ends up with the only token. After a park
  // the clk_lo leg takes only an offer that rises again, so a late copy of an
  // old offer cannot make a second token.
  always_ff @(negedge clk_lo) begin
    if (!lo_run) begin
      lo_enable <= 1'b0;
      if (!lo_enable) begin
        lo_token <= 1'b0;
        lo_give <= 1'b1;
        lo_take <= 1'b1;
      end
    end else begin
      lo_enable <= lo_token & lo_wanted;
      lo_token <= (lo_token & ~lo_offer) | (lo_sees_give & ~lo_take);
      lo_take <= lo_sees_give;
      if (lo_offer) begin
        lo_give <= 1'b1;
      end else if (lo_sees_take) begin
        lo_give <= 1'b0;
      end
    end
  end

  assign lo_active = lo_enable;

  // GATES AND JOIN
  logic hi_gclk;
  logic lo_gclk;
  logic test_mode_n;

  pim_clock_gate #(.DRIVE(4)) u_hi_gate (
    .clk(clk_hi),
    .en(hi_enable),
    .test_en(1'b0),
    .gclk(hi_gclk)
  );

  pim_clock_gate #(.DRIVE(4)) u_lo_gate (
    .clk(clk_lo),
    .en(lo_enable),
    .test_en(1'b0),
    .gclk(lo_gclk)
  );

  assign test_mode_n = ~test_mode;

  // test_mode is static in every mode, so the join cannot glitch, and a
  // functional clock parked high in shift cannot mask scan_clk.
  AO222x2_ASAP7_75t_R u_join (
    .A1(hi_gclk),
    .A2(test_mode_n),
    .B1(lo_gclk),
    .B2(test_mode_n),
    .C1(scan_clk),
    .C2(test_mode),
    .Y(core_clk)
  );

endmodule
