// Register ring slave

module bpr_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_rst_core,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  output logic        settings_valid,
  output logic [15:0] lambda,
  output logic [1:0]  pass_cap_minus_one,
  input  logic [15:0] result_count
);

  localparam logic [7:0] ADDR_LAMBDA = 8'h00;
  localparam logic [7:0] ADDR_PASS_CAP = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SYNC = 8'h03;
  localparam logic [15:0] LAMBDA_RESET = 16'h0040;
  localparam logic [1:0] PASS_CAP_RESET = 2'd3;

  // Crossings between the domains
  logic        settings_request;
  logic        settings_request_core;
  logic        settings_ack;
  logic        settings_ack_ring;
  logic        settings_valid_ring;
  logic [15:0] settings_lambda;
  logic [1:0]  settings_pass_cap;
  logic        status_request;
  logic        status_request_ring;
  logic        status_ack;
  logic        status_ack_core;
  logic        status_wanted;
  logic        status_wanted_core;
  logic [15:0] status_snapshot;

  bpr_sync u_settings_request_sync (
    .clk (core_clk),
    .d   (settings_request),
    .q   (settings_request_core)
  );

  bpr_sync u_settings_ack_sync (
    .clk (ring_clk),
    .d   (settings_ack),
    .q   (settings_ack_ring)
  );

  bpr_sync u_settings_valid_sync (
    .clk (ring_clk),
    .d   (settings_valid),
    .q   (settings_valid_ring)
  );

  bpr_sync u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_ring)
  );

  bpr_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  bpr_sync u_status_wanted_sync (
    .clk (core_clk),
    .d   (status_wanted),
    .q   (status_wanted_core)
  );

  // Ring domain

  // Word buffers
  logic        in_valid;
  logic [31:0] in_word;
  logic        in_take;
  logic        out_free;
  logic        serve;
  logic        in_valid_next;
  logic        out_valid_next;

  assign in_take = ring_in_valid & ring_in_ready;
  assign out_free = ~ring_out_valid | ring_out_ready;
  assign serve = in_valid & out_free;
  assign in_valid_next = in_take | (in_valid & ~serve);
  assign out_valid_next = serve | (ring_out_valid & ~ring_out_ready);

  // Hold at most two words, so ready looks at both buffers after this edge
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      ring_out_valid <= out_valid_next;
      ring_in_ready <= ~(in_valid_next & out_valid_next);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_take) begin
      in_word <= ring_in_data;
    end
  end

  // Word fields
  logic       word_response;
  logic       word_write;
  logic [5:0] word_hop;
  logic [7:0] word_addr;
  logic       served;
  logic       lambda_write;
  logic       pass_cap_write;

  assign word_response = in_word[31];
  assign word_write = in_word[30];
  assign word_hop = in_word[29:24];
  assign word_addr = in_word[23:16];
  assign served = serve & ~word_response & (word_hop == 6'd0);
  assign lambda_write = served & word_write & (word_addr == ADDR_LAMBDA);
  assign pass_cap_write = served & word_write & (word_addr == ADDR_PASS_CAP);

  // Registers
  logic [15:0] lambda_register;
  logic [1:0]  pass_cap_register;
  logic [15:0] status_register;
  logic        dirty;
  logic        settings_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      lambda_register <= LAMBDA_RESET;
      pass_cap_register <= PASS_CAP_RESET;
    end else begin
      if (lambda_write) begin
        lambda_register <= in_word[15:0];
      end
      if (pass_cap_write) begin
        pass_cap_register <= in_word[1:0];
      end
    end
  end

  // The core's settings are stale while the flag is set, a transfer runs or the core has none.
  assign settings_pending = dirty | settings_request | settings_ack_ring | ~settings_valid_ring;

  // Read data
  logic [15:0] read_data;

  always_comb begin
    case (word_addr)
      ADDR_LAMBDA: read_data = lambda_register;
      ADDR_PASS_CAP: read_data = {14'd0, pass_cap_register};
      ADDR_STATUS: read_data = status_register;
      ADDR_SYNC: read_data = {15'd0, settings_pending};
      default: read_data = 16'd0;
    endcase
  end

  // Outgoing word
  always_ff @(posedge ring_clk) begin
    if (serve) begin
      if (word_response) begin
        ring_out_data <= in_word;
      end else if (word_hop != 6'd0) begin
        ring_out_data <= {in_word[31:30], word_hop - 6'd1, in_word[23:0]};
      end else if (word_write) begin
        ring_out_data <= {1'b1, in_word[30:0]};
      end else begin
        ring_out_data <= {1'b1, in_word[30:16], read_data};
      end
    end
  end

  // Settings transfer, ring half
  logic settings_start;

  assign settings_start = ~settings_request & ~settings_ack_ring & (dirty | ~settings_valid_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      dirty <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      if (lambda_write || pass_cap_write) begin
        dirty <= 1'b1;
      end else if (settings_start) begin
        dirty <= 1'b0;
      end
      if (settings_start) begin
        settings_request <= 1'b1;
      end else if (settings_ack_ring) begin
        settings_request <= 1'b0;
      end
    end
  end

  // Snapshot stays put while the request is up, and through a ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst && settings_start) begin
      settings_lambda <= lambda_register;
      settings_pass_cap <= pass_cap_register;
    end
  end

  // Status transfer, ring half
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
      status_wanted <= 1'b1;
      status_register <= '0;
    end else if (status_request_ring && !status_ack) begin
      status_ack <= 1'b1;
      status_wanted <= 1'b0;
      status_register <= status_snapshot;
    end else if (!status_request_ring) begin
      status_ack <= 1'b0;
    end
  end

  // Core domain

  // Settings transfer, core half
  // The request and the snapshot are defined only once the ring's reset has acted, so no
  // transfer starts while the ring reset input, synchronized to core_clk, is asserted.
  logic settings_take;

  assign settings_take = settings_request_core & ~settings_ack & ~ring_rst_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settings_ack <= 1'b0;
      settings_valid <= 1'b0;
    end else if (settings_take) begin
      settings_ack <= 1'b1;
      settings_valid <= 1'b1;
    end else if (!settings_request_core) begin
      settings_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (settings_take) begin
      lambda <= settings_lambda;
      pass_cap_minus_one <= settings_pass_cap;
    end
  end

  // Status transfer, core half
  // After a core reset the ring can still see the old request for a few ring cycles, so the
  // snapshot must not move before one settings transfer has completed since the reset.
  logic status_open;
  logic status_force;
  logic status_start;

  assign status_start = status_open & ~status_request & ~status_ack_core &
                        (status_force | status_wanted_core | (result_count != status_snapshot));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_open <= 1'b0;
      status_force <= 1'b1;
      status_request <= 1'b0;
    end else begin
      if (settings_valid && !settings_ack) begin
        status_open <= 1'b1;
      end
      if (status_start) begin
        status_force <= 1'b0;
      end
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_ack_core) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && status_start) begin
      status_snapshot <= result_count;
    end
  end

endmodule
