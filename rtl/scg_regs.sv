// Main-domain registers and acknowledge side of the register crossing
module scg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  // synchronize the request
  logic request_seen;

  scg_sync request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A request already high when the reset ends is answered with an error and no effect.
  logic armed;
  logic perform;
  logic write;

  assign perform = request_seen && !acknowledge;
  assign write = perform && armed && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed || !request_seen;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // decode the commands
  logic clear_counts;
  logic clear_latency;
  logic clear_errors;
  logic write_ctrl;

  assign write_ctrl = write && request_index == INDEX_CTRL;
  assign clear_counts = write && request_index == INDEX_CMD && request_data[0];
  assign clear_latency = write && request_index == INDEX_CMD && request_data[1];
  assign clear_errors = write && request_index == INDEX_CMD && request_data[2];

  // control and status
  logic        busy;
  logic [4:0]  tiles_open;
  logic [2:0]  sticky;
  logic [15:0] errors;

  assign busy = tiles_open != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      lat_clear <= 1'b0;
      tiles_open <= 5'd0;
      sticky <= 3'd0;
      errors <= 16'd0;
    end else begin
      if (write_ctrl) begin
        hold <= request_data[0];
      end
      lat_clear <= clear_latency;
      tiles_open <= tiles_open + {4'd0, tile_start} - {4'd0, e_tile_moved};
      if (clear_errors) begin
        sticky <= 3'd0;
      end else begin
        sticky <= sticky | {fault_late, fault_early, fault_type};
      end
      if (clear_counts) begin
        errors <= 16'd0;
      end else if (tile_fault && errors != 16'hFFFF) begin
        errors <= errors + 16'd1;
      end
    end
  end

  // tile counter
  logic [31:0] tiles;
  logic        tiles_clk;

  scg_clock_gate tiles_gate (
    .clk       (clk),
    .enable    (!rst_n || clear_counts || e_tile_moved),
    .scan_en   (scan_en),
    .gated_clk (tiles_clk)
  );

  always_ff @(posedge tiles_clk) begin
    if (!rst_n || clear_counts) begin
      tiles <= 32'd0;
    end else begin
      tiles <= tiles + 32'd1;
    end
  end

  // row counter
  logic [31:0] rows;
  logic        rows_clk;

  scg_clock_gate rows_gate (
    .clk       (clk),
    .enable    (!rst_n || clear_counts || e_beat_moved),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (!rst_n || clear_counts) begin
      rows <= 32'd0;
    end else begin
      rows <= rows + {28'd0, e_rows_moved};
    end
  end

  // take the snapshot
  logic [31:0] read_value;

  always_comb begin
    case (request_index)
      INDEX_CTRL: read_value = {31'd0, hold};
      INDEX_STATUS: read_value = {25'd0, sticky, 2'd0, held, busy};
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
    response_error <= !armed;
  end

endmodule
