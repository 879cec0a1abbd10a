// Main-domain registers and acknowledge side of the register crossing
module scg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pending_request,
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_index,
  input  logic [2:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        hold,
  input  logic        held,
  input  logic        tile_start,
  input  logic        tile_fault,
  input  logic        fault_type,
  input  logic        fault_early,
  input  logic        fault_late,

  input  logic        e_beat_moved,
  input  logic [3:0]  e_rows_moved,
  input  logic        e_tile_moved,

  input  logic [3:0]  g_latency_max,
  input  logic [15:0] g_replays,
  output logic        lat_clear
);

  localparam logic [3:0] INDEX_CTRL = 4'd2;
  localparam logic [3:0] INDEX_CMD = 4'd3;
  localparam logic [3:0] INDEX_STATUS = 4'd4;
  localparam logic [3:0] INDEX_TILES = 4'd5;
  localparam logic [3:0] INDEX_ROWS = 4'd6;
  localparam logic [3:0] INDEX_ERRORS = 4'd7;
  localparam logic [3:0] INDEX_LATENCY = 4'd8;

  // synchronize the request and the pending access
  logic request_seen;
  logic pending_seen;

  scg_sync request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  scg_sync pending_request_sync (
    .clk      (clk),
    .data_in  (pending_request),
    .data_out (pending_seen)
  );

  // The acknowledge has no reset and follows the request in reset as well, so that every request is
  // answered and the APB side never has to give up on one.
  logic perform;

  assign perform = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  // Arm only once neither a request nor a pending access has been seen for two cycles after the reset.
  // Until then every request is answered with an error and no effect, since its access may have begun
  // before the reset ended. The second cycle covers a pending access whose synchronizer resolves late.
  logic idle;
  logic idle_before;
  logic armed;
  logic write;

  assign idle = !request_seen && !pending_seen;
  assign write = perform && armed && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_before <= 1'b0;
      armed <= 1'b0;
    end else begin
      idle_before <= idle;
      armed <= armed || (idle && idle_before);
    end
  end

  // decode the commands
  logic clear_counts;
  logic counts_clear;
  logic clear_latency;
  logic clear_errors;
  logic write_ctrl;

  assign write_ctrl = write && request_index == INDEX_CTRL;
  assign clear_counts = write && request_index == INDEX_CMD && request_data[0];

  // Clear the counters from a register, a cycle after the command, as the latency monitor is. The clear
  // drives more than a hundred flip-flops, and no read can reach the counters within a cycle of the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_clear <= 1'b0;
    end else begin
      counts_clear <= clear_counts;
    end
  end
  assign clear_latency = write && request_index == INDEX_CMD && request_data[1];
  assign clear_errors = write && request_index == INDEX_CMD && request_data[2];

  // control and status
  logic        busy;
  logic [4:0]  tiles_open;
  logic [2:0]  sticky;
  logic        done;
  logic [15:0] errors;

  assign busy = tiles_open != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      lat_clear <= 1'b0;
      tiles_open <= 5'd0;
      sticky <= 3'd0;
      done <= 1'b0;
      errors <= 16'd0;
    end else begin
      if (write_ctrl) begin
        hold <= request_data[0];
      end
      lat_clear <= clear_latency;
      tiles_open <= tiles_open + {4'd0, tile_start} - {4'd0, e_tile_moved};
      if (clear_errors) begin
        sticky <= 3'd0;
        done <= 1'b0;
      end else begin
        sticky <= sticky | {fault_late, fault_early, fault_type};
        done <= done || e_tile_moved;
      end
      if (counts_clear) begin
        errors <= 16'd0;
      end else if (tile_fault && errors != 16'hFFFF) begin
        errors <= errors + 16'd1;
      end
    end
  end

  // The counters are split into halves. The carry out of the low half reaches the high half one cycle
  // later, and a read takes the incremented high half while a carry is on its way, so that every snapshot
  // gives the exact count. The incremented high half is kept in a register, so that neither the update nor
  // the read waits for an adder.

  // tile counter
  logic [15:0] tiles_low;
  logic [15:0] tiles_high;
  logic [15:0] tiles_high_plus;
  logic        tiles_carry;
  logic [16:0] tiles_low_sum;
  logic [31:0] tiles;
  logic        tiles_low_clk;
  logic        tiles_high_clk;

  assign tiles_low_sum = {1'b0, tiles_low} + 17'd1;

  scg_clock_gate tiles_low_gate (
    .clk       (clk),
    .enable    (!rst_n || counts_clear || e_tile_moved),
    .scan_en   (scan_en),
    .gated_clk (tiles_low_clk)
  );

  always_ff @(posedge tiles_low_clk) begin
    if (!rst_n || counts_clear) begin
      tiles_low <= 16'd0;
    end else begin
      tiles_low <= tiles_low_sum[15:0];
    end
  end

  scg_clock_gate tiles_high_gate (
    .clk       (clk),
    .enable    (!rst_n || counts_clear || tiles_carry),
    .scan_en   (scan_en),
    .gated_clk (tiles_high_clk)
  );

  always_ff @(posedge tiles_high_clk) begin
    if (!rst_n || counts_clear) begin
      tiles_high <= 16'd0;
      tiles_high_plus <= 16'd1;
    end else begin
      tiles_high <= tiles_high_plus;
      tiles_high_plus <= tiles_high_plus + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counts_clear) begin
      tiles_carry <= 1'b0;
    end else begin
      tiles_carry <= e_tile_moved && tiles_low_sum[16];
    end
  end

  assign tiles = {tiles_carry ? tiles_high_plus : tiles_high, tiles_low};

  // row counter
  logic [15:0] rows_low;
  logic [15:0] rows_high;
  logic [15:0] rows_high_plus;
  logic        rows_carry;
  logic [16:0] rows_low_sum;
  logic [31:0] rows;
  logic        rows_low_clk;
  logic        rows_high_clk;

  assign rows_low_sum = {1'b0, rows_low} + {13'd0, e_rows_moved};

  scg_clock_gate rows_low_gate (
    .clk       (clk),
    .enable    (!rst_n || counts_clear || e_beat_moved),
    .scan_en   (scan_en),
    .gated_clk (rows_low_clk)
  );

  always_ff @(posedge rows_low_clk) begin
    if (!rst_n || counts_clear) begin
      rows_low <= 16'd0;
    end else begin
      rows_low <= rows_low_sum[15:0];
    end
  end

  scg_clock_gate rows_high_gate (
    .clk       (clk),
    .enable    (!rst_n || counts_clear || rows_carry),
    .scan_en   (scan_en),
    .gated_clk (rows_high_clk)
  );

  always_ff @(posedge rows_high_clk) begin
    if (!rst_n || counts_clear) begin
      rows_high <= 16'd0;
      rows_high_plus <= 16'd1;
    end else begin
      rows_high <= rows_high_plus;
      rows_high_plus <= rows_high_plus + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counts_clear) begin
      rows_carry <= 1'b0;
    end else begin
      rows_carry <= e_beat_moved && rows_low_sum[16];
    end
  end

  assign rows = {rows_carry ? rows_high_plus : rows_high, rows_low};

  // Check the kept increments
  tiles_plus_kept: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    tiles_high_plus == tiles_high + 16'd1);
  rows_plus_kept: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    rows_high_plus == rows_high + 16'd1);

  // take the snapshot
  logic [31:0] read_value;

  always_comb begin
    case (request_index)
      INDEX_CTRL: read_value = {31'd0, hold};
      INDEX_STATUS: read_value = {25'd0, sticky, 1'b0, done, held, busy};
      INDEX_TILES: read_value = tiles;
      INDEX_ROWS: read_value = rows;
      INDEX_ERRORS: read_value = {16'd0, errors};
      INDEX_LATENCY: read_value = {g_replays, 12'd0, g_latency_max};
      default: read_value = 32'd0;
    endcase
  end

  logic response_clk;

  scg_clock_gate response_gate (
    .clk       (clk),
    .enable    (perform),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= armed ? read_value : 32'd0;
  end

  // Turn an answer that the APB side may not have taken yet into an error when the reset clears its
  // effect. The data is left alone, so the error bit is the only one that can change under the APB capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b1;
    end else if (perform) begin
      response_error <= !armed;
    end
  end

endmodule
