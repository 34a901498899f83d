module btt_plane_control
  import btt_plane_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_rst_n,
  input  logic       enable,

  input  logic       marker,
  input  logic       marker_early,
  input  logic       marker_missing,
  input  logic       bunch_slot,
  input  logic       sample_valid,
  input  logic       overflow,
  input  logic       drained,

  input  logic       bist_start,
  input  logic       bist_running,
  output logic       bist_request,
  output logic       bist_go,

  output logic       accept,
  output logic       kill,
  output logic       flush,
  output logic       clearing,
  output logic       live,
  output logic       clear_write,
  output logic [8:0] clear_address,

  output logic       event_turn_error,
  output logic       event_missed,
  output logic       event_clear
);

  plane_state_t state;
  logic         error_pending;
  logic         valid_seen;
  logic [1:0]   settle;
  logic         clear_done;
  logic         kill_seen;

  logic         clean_take;
  logic         live_take;
  logic         clear_from_live;
  logic         clear_from_disabled;
  logic         measured;

  // slot acceptance
  assign clean_take = state == CLEAN || (state == WAITING && marker);
  assign live_take = state == LIVE && !error_pending && !overflow && !(marker && (marker_early || !valid_seen));
  assign accept = rst_n && enable && bunch_slot && (live_take || (clean_take && sample_valid));
  assign measured = accept && sample_valid;

  // a live plane clears at a marker after an error or after a turn without any valid sample
  assign clear_from_live = state == LIVE && marker && !marker_early && (error_pending || !valid_seen);
  // a disabled plane clears once every unit has taken the kill and drained
  assign clear_from_disabled = state == DISABLED && kill_seen && drained && !bist_request && !bist_running;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      state <= DISABLED;
    end else begin
      case (state)
        DISABLED: begin
          if (clear_from_disabled)
            state <= CLEARING;
        end
        CLEARING: begin
          if (clear_done)
            state <= WAITING;
        end
        WAITING: begin
          if (marker)
            state <= measured ? LIVE : CLEAN;
        end
        CLEAN: begin
          if (measured)
            state <= LIVE;
        end
        LIVE: begin
          if (clear_from_live)
            state <= CLEARING;
        end
        default: begin
          state <= DISABLED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != LIVE) begin
      error_pending <= 1'b0;
    end else if (marker_early || marker_missing || overflow) begin
      error_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable)
      valid_seen <= 1'b0;
    else if (marker)
      valid_seen <= measured;
    else if (measured)
      valid_seen <= 1'b1;
  end

  // the first cycle of a disable opens every unit's clock, so the second reaches them all
  always_ff @(posedge clk) begin
    if (!rst_n)
      kill_seen <= 1'b0;
    else
      kill_seen <= state == DISABLED;
  end

  assign flush = state == DISABLED && !kill_seen;

  // the memory clocks open two edges after the state changes, so writes start after two drained cycles
  always_ff @(posedge clk) begin
    if (!rst_n || state != CLEARING) begin
      settle <= '0;
      clear_write <= 1'b0;
      clear_address <= '0;
    end else if (!clear_write) begin
      settle <= {settle[0], drained};
      if (settle == 2'b11)
        clear_write <= 1'b1;
    end else begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511)
        clear_write <= 1'b0;
    end
  end

  assign clear_done = clear_write && clear_address == 9'd511;

  // memory test requests wait until the plane has stopped
  always_ff @(posedge clk) begin
    if (!bist_rst_n)
      bist_request <= 1'b0;
    else if (bist_running)
      bist_request <= 1'b0;
    else if (bist_start)
      bist_request <= 1'b1;
  end

  assign bist_go = bist_request && state == DISABLED && drained;

  assign kill = state == DISABLED;
  assign clearing = state == CLEARING;
  assign live = state == LIVE;

  assign event_turn_error = rst_n && enable && (state == CLEAN || state == LIVE) && (marker_early || marker_missing);
  assign event_missed = accept && !sample_valid;
  assign event_clear = rst_n && enable && (clear_from_disabled || clear_from_live);

endmodule
