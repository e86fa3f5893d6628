package hv_tb_pkg;

  // bench verdict
  function automatic void bench_fail(input string message);
    $display("BENCH FAIL: %s (at %t)", message, $realtime);
    $fatal(1, "bench failed");
  endfunction

  // xorshift32, so that a seed gives the same traffic in every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0)
      state = 32'h2545_f491;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // a message seen on the dispatch port, with the cycle of its transfer
  typedef struct packed {
    longint unsigned cycle;
    logic [47:0]     data;
  } dispatch_message_t;

  // ready patterns of an outbound channel
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_PULSE
  } ready_mode_t;

  // a pulse is one ready cycle followed by one to four idle ones
  function automatic logic next_ready(input ready_mode_t mode, input int unsigned percent,
                                      inout int unsigned state, inout int unsigned countdown);
    case (mode)
      READY_ALWAYS:
        return 1'b1;
      READY_RANDOM:
        return next_random(state) % 100 < percent;
      default: begin
        if (countdown == 0) begin
          countdown = 1 + next_random(state) % 4;
          return 1'b1;
        end
        countdown = countdown - 1;
        return 1'b0;
      end
    endcase
  endfunction

endpackage
