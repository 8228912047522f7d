// Register ring

module register_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_sdo,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [39:0] configuration,
  input  logic        left_overflow,
  input  logic        right_overflow,
  input  logic        frame_misaligned
);

  localparam logic [39:0] RESET_CONFIGURATION = {6'd24, 11'd2047, 5'd4, 9'd64, 9'd0};

  // Ring domain
  logic [44:0] shift_register;
  logic [39:0] held;
  logic        held_clear_status;
  logic        held_clk;
  logic        running;
  logic        start_load;
  logic        update_order;
  logic        update_taken;
  logic        update_lost;
  logic        load_held;
  logic        busy;
  logic        send_pending;
  logic        request;
  logic        request_start;
  logic        handshake_done;
  logic        update_dropped;
  logic        dropped_in_handshake;
  logic        acknowledge_synced;
  logic        core_ready_synced;
  logic [2:0]  status_synced;

  // Core domain
  logic        request_synced;
  logic        acknowledge;
  logic        sample;
  logic        pending_enable;
  logic        pending_clk;
  logic [39:0] pending;
  logic        core_ready;
  logic [2:0]  status;

  // Ring control

  // Hold off the controls for the first cycle out of reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // The reset is read as data so that held keeps its value while the reset is low,
  // because the core may be sampling it then.
  assign start_load = !running && ring_rst_n;

  assign busy = request || acknowledge_synced;
  assign update_order = running && ring_update && !ring_capture;
  assign update_taken = update_order && !busy;
  assign update_lost = update_order && busy;
  assign load_held = start_load || update_taken;

  // Capture, shift
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_register <= '0;
    end else if (running) begin
      if (ring_capture) begin
        shift_register <= {update_dropped, status_synced, 1'b0, held};
      end else if (ring_shift && !ring_update) begin
        shift_register <= {ring_sdi, shift_register[44:1]};
      end
    end
  end

  assign ring_sdo = shift_register[0];

  // Held configuration

  clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (load_held),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= running ? shift_register[39:0] : RESET_CONFIGURATION;
  end

  // Drop clear_status once its handshake is done, so that a resend after a core reset
  // does not clear the flags a second time.
  always_ff @(posedge ring_clk) begin
    if (load_held) begin
      held_clear_status <= running && shift_register[40];
    end else if (handshake_done) begin
      held_clear_status <= 1'b0;
    end
  end

  // Request

  assign handshake_done = request && acknowledge_synced;
  assign request_start = send_pending && !busy && core_ready_synced && !load_held;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (handshake_done) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end
  end

  // Send held again after a new value or a core reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_pending <= 1'b0;
    end else if (load_held || !core_ready_synced) begin
      send_pending <= 1'b1;
    end else if (request_start) begin
      send_pending <= 1'b0;
    end
  end

  // Dropped updates

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropped_in_handshake <= 1'b0;
    end else if (request_start) begin
      dropped_in_handshake <= 1'b0;
    end else if (update_lost) begin
      dropped_in_handshake <= 1'b1;
    end
  end

  // Keep the drops of the clearing handshake itself
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_dropped <= 1'b0;
    end else if (handshake_done && held_clear_status) begin
      update_dropped <= dropped_in_handshake || update_lost;
    end else if (update_lost) begin
      update_dropped <= 1'b1;
    end
  end

  // Synchronizers into the ring domain

  bit_synchronizer u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  bit_synchronizer u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  bit_synchronizer u_left_overflow_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status[0]),
    .q     (status_synced[0])
  );

  bit_synchronizer u_right_overflow_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status[1]),
    .q     (status_synced[1])
  );

  bit_synchronizer u_frame_misaligned_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status[2]),
    .q     (status_synced[2])
  );

  // Core side

  bit_synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Acknowledge follows the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Sample held only at the first cycle of a request
  assign sample = request_synced && !acknowledge;

  // The gate also opens while the reset is low. A reset that is low from power-up
  // gives no falling edge in simulation, and the register then takes it at a clock edge.
  assign pending_enable = sample || !rst_n;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= RESET_CONFIGURATION;
    end else begin
      pending <= held;
    end
  end

  assign configuration = pending;

  // Tell the ring that the core is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Sticky status, where a new event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {frame_misaligned, right_overflow, left_overflow}
              | (sample && held_clear_status ? 3'b000 : status);
    end
  end

`ifndef SYNTHESIS
  // Crossing of held

  // The core may be sampling held at any time in a handshake
  held_stable_while_busy: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    busy |=> $stable(held)
  ) else $error("held changed in a handshake");

  // clear_status falls together with the request, after the core has taken it
  clear_status_stable_while_busy: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    busy && !handshake_done |=> $stable(held_clear_status)
  ) else $error("held_clear_status changed in a handshake");

  // The first synchronizer stage saw the request two cycles before the load
  held_stable_at_sample: assert property (
    @(posedge clk) disable iff (!rst_n)
    sample |-> {held_clear_status, held} == $past({held_clear_status, held}, 1)
            && {held_clear_status, held} == $past({held_clear_status, held}, 2)
  ) else $error("held changed in the two core cycles before the core sampled it");

  // pending takes held only in the first cycle of a request
  pending_loads_on_sample: assert property (
    @(posedge clk) disable iff (!rst_n)
    !sample |=> $stable(pending)
  ) else $error("pending loaded outside the first cycle of a request");
`endif

endmodule
