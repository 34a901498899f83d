module btt_bist_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         status_rst_n,

  input  logic         start_request,
  output logic         start_ack,
  output logic         status_request,
  input  logic         status_ack,
  output logic [21:0]  status_snapshot,

  input  logic [3:0]   plane_enable_register,
  input  logic [3:0]   plane_enable_driven,
  input  logic [3:0]   plane_clearing,
  input  logic [3:0]   plane_live,
  input  logic         datapath_busy,

  output logic         plane_bist_start,
  input  logic [3:0]   plane_bist_busy,
  input  logic [3:0]   plane_bist_done,
  input  logic [15:0]  plane_bist_pass,

  output logic         march_start,
  input  logic         march_busy,
  input  logic         march_finished,
  input  logic [1:0]   march_pass,

  output logic         hold,
  output logic [21:0]  status
);

  // partition results
  logic [3:0]  bist_busy_q;
  logic [3:0]  bist_done_q;
  logic [15:0] bist_pass_q;

  always_ff @(posedge clk) begin
    bist_busy_q <= plane_bist_busy;
    bist_done_q <= plane_bist_done;
    bist_pass_q <= plane_bist_pass;
  end

  // start request from tck
  logic start_request_sync;
  logic start_event;

  btt_sync #(.WIDTH(1)) u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_request_sync)
  );

  always_ff @(posedge clk) start_ack <= start_request_sync;

  assign start_event = start_request_sync & !start_ack;

  // run sequence
  typedef enum logic [1:0] {
    IDLE,
    GUARD_IN,
    RUN,
    GUARD_OUT
  } state_t;

  state_t     state;
  logic [1:0] guard;
  logic [3:0] plane_seen_busy;
  logic       march_seen_busy;
  logic       accept;
  logic       finish;

  assign accept = rst_n && plane_enable_register == 4'd0 && plane_enable_driven == 4'd0 && plane_clearing == 4'd0
                  && plane_live == 4'd0 && !datapath_busy && bist_busy_q == 4'd0;
  assign finish = march_seen_busy && march_finished && (plane_seen_busy & bist_done_q & ~bist_busy_q) == 4'hf;
  assign hold = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n) begin
      state <= IDLE;
      guard <= 2'd0;
      plane_seen_busy <= 4'd0;
      march_seen_busy <= 1'b0;
      plane_bist_start <= 1'b0;
      march_start <= 1'b0;
    end else begin
      plane_bist_start <= 1'b0;
      march_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start_event && accept) begin
            state <= GUARD_IN;
            guard <= 2'd3;
          end
        end

        GUARD_IN: begin
          guard <= guard - 2'd1;
          if (guard == 2'd0) begin
            state <= RUN;
            plane_bist_start <= 1'b1;
            march_start <= 1'b1;
            plane_seen_busy <= 4'd0;
            march_seen_busy <= 1'b0;
          end
        end

        RUN: begin
          plane_seen_busy <= plane_seen_busy | bist_busy_q;
          if (march_busy) march_seen_busy <= 1'b1;
          if (finish) begin
            state <= GUARD_OUT;
            guard <= 2'd3;
          end
        end

        GUARD_OUT: begin
          guard <= guard - 2'd1;
          if (guard == 2'd0) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // status survives rst_n so that an abort can be read
  logic        done;
  logic        refused;
  logic        aborted;
  logic [17:0] pass;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      done <= 1'b0;
      refused <= 1'b0;
      aborted <= 1'b0;
      pass <= '0;
    end else begin
      if (state == IDLE && start_event) begin
        if (accept) begin
          done <= 1'b0;
          refused <= 1'b0;
          aborted <= 1'b0;
          pass <= '0;
        end else begin
          refused <= 1'b1;
        end
      end
      if (state == RUN && finish) pass <= {march_pass, bist_pass_q};
      if (state == GUARD_OUT && guard == 2'd0) done <= 1'b1;
      if (!rst_n && state != IDLE) aborted <= 1'b1;
    end
  end

  // busy while the sequence runs or any partition still tests its memories
  assign status = {hold || bist_busy_q != 4'd0, aborted, refused, done, pass};

  // status to tck, a fresh copy for every acknowledge; the handshake is reset with the TAP alone,
  // so that neither clk reset changes the word or its request while the TAP may be taking it
  logic status_ack_sync;

  btt_sync #(.WIDTH(1)) u_status_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      status_request <= 1'b0;
      status_snapshot <= '0;
    end else if (status_ack_sync == status_request) begin
      status_request <= !status_request;
      status_snapshot <= status;
    end
  end

endmodule
