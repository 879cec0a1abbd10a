// Word queue stage Q
module scg_word_queue #(
  parameter int DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         first_valid,
  input  logic         first_marker,
  input  logic [3:0]   first_count,
  input  logic         second_valid,
  input  logic         second_marker,
  input  logic [3:0]   second_count,
  input  logic [207:0] word_position,
  input  logic [511:0] word_codes,

  output logic [4:0]   occupancy,

  output logic         q_valid,
  output logic         q_marker,
  output logic [3:0]   q_count,
  output logic [103:0] q_position,
  output logic [255:0] q_codes,
  input  logic         q_pop
);

  // The head is a register of its own; the ring behind it holds the rest. DEPTH must be odd, so that the
  // ring's entries alternate in parity all the way round.
  localparam int RING = DEPTH - 1;
  localparam int ENTRY_BITS = 365;

  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;

  assign first_entry = {first_marker, first_count, word_position[103:0], word_codes[255:0]};
  assign second_entry = {second_marker, second_count, word_position[207:104], word_codes[511:256]};

  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] ring [RING];
  logic [RING-1:0]       read_select;
  logic [RING-1:0]       write_select;
  logic                  write_odd;
  logic [4:0]            ring_count;

  // Every slot is written into the ring, so that only the head enable and the pointers wait for
  // q_pop. When the ring is empty and the head is free, the head also takes the first slot and the
  // read pointer skips its copy.
  logic pop;
  logic head_free;
  logic ring_empty;
  logic head_load;
  logic [1:0] written;
  logic [RING-1:0] write_select_after;
  logic [RING-1:0] write_first;
  logic [RING-1:0] write_second;

  assign pop = q_pop && head_valid;
  assign head_free = !head_valid || pop;
  assign ring_empty = ring_count == 5'd0;
  assign head_load = head_free && (!ring_empty || first_valid);
  assign written = {1'b0, first_valid} + {1'b0, second_valid};
  assign write_select_after = {write_select[RING-2:0], write_select[RING-1]};

  // Advance the write pointer by the slots written
  logic [RING-1:0] write_select_next;

  always_comb begin
    case (written)
      2'd1: write_select_next = write_select_after;
      2'd2: write_select_next = {write_select_after[RING-2:0], write_select_after[RING-1]};
      default: write_select_next = write_select;
    endcase
  end
  assign write_first = first_valid ? write_select : '0;
  assign write_second = second_valid ? write_select_after : '0;

  // Load the even entries from one bus and the odd entries from the other. The first slot goes to the
  // entry at the write pointer and the second to the one after it, so the pointer's parity picks each bus.
  logic [ENTRY_BITS-1:0] even_entry;
  logic [ENTRY_BITS-1:0] odd_entry;

  assign even_entry = write_odd ? second_entry : first_entry;
  assign odd_entry = write_odd ? first_entry : second_entry;

  // ring entries
  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] data;

    scg_clock_gate ring_gate (
      .clk       (clk),
      .enable    (write_first[entry] || write_second[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= entry % 2 == 0 ? even_entry : odd_entry;
    end

    assign ring[entry] = data;
  end

  // head
  logic [ENTRY_BITS-1:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING; entry++) begin
      if (read_select[entry]) begin
        ring_head = ring_head | ring[entry];
      end
    end
  end

  logic head_clk;

  scg_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= ring_empty ? first_entry : ring_head;
  end

  // pointers and counts, with the number written and q_pop choosing between sums made ahead
  logic [4:0] ring_count_kept;
  logic [4:0] ring_count_taken;
  logic [4:0] occupancy_kept;
  logic [4:0] occupancy_popped;

  always_comb begin
    case (written)
      2'd1: begin
        ring_count_kept = ring_count + 5'd1;
        ring_count_taken = ring_count;
        occupancy_kept = occupancy + 5'd1;
        occupancy_popped = occupancy;
      end
      2'd2: begin
        ring_count_kept = ring_count + 5'd2;
        ring_count_taken = ring_count + 5'd1;
        occupancy_kept = occupancy + 5'd2;
        occupancy_popped = occupancy + 5'd1;
      end
      2'd3: begin
        ring_count_kept = ring_count + 5'd3;
        ring_count_taken = ring_count + 5'd2;
        occupancy_kept = occupancy + 5'd3;
        occupancy_popped = occupancy + 5'd2;
      end
      default: begin
        ring_count_kept = ring_count;
        ring_count_taken = ring_count - 5'd1;
        occupancy_kept = occupancy;
        occupancy_popped = occupancy - 5'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_select <= RING'(1);
      write_select <= RING'(1);
      write_odd <= 1'b0;
      ring_count <= 5'd0;
      occupancy <= 5'd0;
    end else begin
      head_valid <= head_load || !head_free;
      if (head_load) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
      write_select <= write_select_next;
      write_odd <= write_odd ^ written[0];
      ring_count <= head_load ? ring_count_taken : ring_count_kept;
      occupancy <= pop ? occupancy_popped : occupancy_kept;
    end
  end

  // Check that the parity flag follows the write pointer
  logic [RING-1:0] odd_entries;

  always_comb begin
    for (int entry = 0; entry < RING; entry++) begin
      odd_entries[entry] = entry % 2 == 1;
    end
  end

  write_parity: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |->
    (write_odd == |(write_select & odd_entries)));

  assign q_valid = head_valid;
  assign q_marker = head[364];
  assign q_count = head[363:360];
  assign q_position = head[359:256];
  assign q_codes = head[255:0];

endmodule
