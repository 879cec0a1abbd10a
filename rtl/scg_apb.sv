// APB slave and request side of the register crossing
module scg_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        pending_request,
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [2:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,

  input  logic        main_rst_n
);

  localparam logic [31:0] IDENTIFIER = 32'h5C47_0002;

  // Every write writes all 32 bits.
  logic unused_strobe;

  assign unused_strobe = ^apb_pstrb;

  // synchronize the acknowledge and the main reset state
  logic acknowledge_seen;
  logic main_up;

  scg_sync acknowledge_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  scg_sync main_reset_sync (
    .clk      (apb_pclk),
    .data_in  (main_rst_n),
    .data_out (main_up)
  );

  // decode the address
  logic [3:0] index;
  logic       defined;
  logic       main_address;
  logic       main_access;

  assign index = apb_paddr[5:2];
  assign defined = apb_paddr[11:6] == 6'd0 && apb_paddr[1:0] == 2'd0 && index <= 4'd8;
  assign main_address = defined && index >= 4'd2;
  assign main_access = main_address && main_up;

  // transfer state
  logic started;
  logic ready_flag;
  logic main_pending;
  logic error_flag;
  logic ready;
  logic start;
  logic complete;

  assign ready = ready_flag || (main_pending && request && acknowledge_seen);
  assign start = apb_psel && !started;
  assign complete = apb_psel && apb_penable && ready;

  // Raise the request only after the last one has been released. Once an access has started, it
  // always waits for the main domain's answer, which comes in reset as well. Completing it here on a
  // late view of the main reset could report an error for a write that the main domain applied.
  logic raise;
  logic capture;

  assign raise = !request && !acknowledge_seen && ((start && main_access) || (main_pending && !complete));
  assign capture = main_pending && request && !acknowledge_seen;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      started <= 1'b0;
      ready_flag <= 1'b0;
      main_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (complete) begin
        started <= 1'b0;
        ready_flag <= 1'b0;
        main_pending <= 1'b0;
        request <= 1'b0;
      end else if (start) begin
        started <= 1'b1;
        ready_flag <= !main_access;
        main_pending <= main_access;
        request <= raise;
      end else begin
        request <= request || raise;
      end
    end
  end

  // hold the request fields while the request is high
  logic request_clk;

  scg_clock_gate request_gate (
    .clk       (apb_pclk),
    .enable    (raise),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_index <= index;
    request_data <= apb_pwdata[2:0];
  end

  // Read data is captured every cycle until the acknowledge is seen; the last capture is taken
  // after the response has been stable for a full cycle.
  logic [31:0] scratch;
  logic [31:0] read_data;
  logic        load_read;
  logic [31:0] read_next;
  logic        error_next;

  assign load_read = (start && !main_access) || capture;

  always_comb begin
    read_next = 32'd0;
    error_next = 1'b0;
    if (capture) begin
      read_next = response_data;
      error_next = response_error;
    end else if (start && !main_address) begin
      error_next = !defined;
      if (defined && index == 4'd0) begin
        read_next = IDENTIFIER;
      end else if (defined && index == 4'd1) begin
        read_next = scratch;
      end
    end else begin
      error_next = 1'b1;
    end
  end

  logic read_clk;

  scg_clock_gate read_gate (
    .clk       (apb_pclk),
    .enable    (load_read || !apb_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!apb_rst_n) begin
      read_data <= 32'd0;
      error_flag <= 1'b0;
    end else begin
      read_data <= read_next;
      error_flag <= error_next;
    end
  end

  // scratch register
  logic scratch_write;
  logic scratch_clk;

  assign scratch_write = start && defined && index == 4'd1 && apb_pwrite;

  scg_clock_gate scratch_gate (
    .clk       (apb_pclk),
    .enable    (scratch_write || !apb_rst_n),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!apb_rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= apb_pwdata;
    end
  end

  // Show the main domain every access that waits for it, raised or not, so that an access is answered
  // with an error when rst_n is low at the apb_pclk edge that ends its setup phase or falls while it
  // waits, even if its request rises only after the reset. A reset that has ended before that edge may
  // go unseen, and the access then completes normally and acts after the reset.
  assign pending_request = main_pending;

  // response
  assign apb_prdata = read_data;
  assign apb_pslverr = error_flag;
  assign apb_pready = ready && apb_rst_n;

endmodule
