// Read staging of one OUT stream: R beats in, 32-bit words out of the head beat.
// The staging only bridges the 128-bit beats to the word stream, so it holds a
// few beats and tells the AXI manager whether one or two more beats fit. After
// a link reset the stored beats are discarded and the beats still due for
// earlier requests are dropped as they arrive.
module read_staging #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         abort,
  input  logic         request,
  input  logic [2:0]   request_beats,
  output logic         room_one,
  output logic         room_two,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_error,
  input  logic [1:0]   word_index,
  input  logic         pop,
  output logic         head_valid,
  output logic [31:0]  head_word,
  output logic         head_error,
  output logic         idle
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [127:0] beats [DEPTH];
  logic errors [DEPTH];
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] write_select;
  logic [COUNT_BITS-1:0] stored;
  logic [7:0] outstanding;
  logic [7:0] outstanding_kept;
  logic [7:0] outstanding_added;
  logic [7:0] outstanding_next;
  logic [7:0] dropping;
  logic dropping_any;
  logic nothing_due;
  logic drop;
  logic write;
  logic [COUNT_BITS:0] level;
  logic [127:0] head_beat;

  assign drop = beat_valid & (abort | dropping_any);
  assign write = beat_valid & ~drop;

  // Beats requested and not yet arrived. A request taken during a link reset
  // still has its beats due, so the count at the end of the reset is dropped.
  // The OUT buffer's 512 words bound it to 128 beats of whole lines plus the
  // partial lines at the ends of the few packets queued, well inside 8 bits.
  assign outstanding_kept = outstanding - 8'(beat_valid);
  assign outstanding_added = outstanding_kept + 8'(request_beats);
  assign outstanding_next = request ? outstanding_added : outstanding_kept;

  // Room beyond the stored beats and the one arriving, less the one leaving in
  // this cycle. With no beat still due the staging never holds R back, so TRB
  // fills pass a full staging.
  assign level = {1'b0, stored} + (COUNT_BITS + 1)'(beat_valid) - (COUNT_BITS + 1)'(pop);
  assign nothing_due = (outstanding_kept == '0);
  assign room_one = nothing_due | (level <= (COUNT_BITS + 1)'(DEPTH - 1));
  assign room_two = nothing_due | (level <= (COUNT_BITS + 1)'(DEPTH - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      stored <= '0;
      outstanding <= '0;
      dropping <= '0;
      dropping_any <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      if (abort) begin
        dropping <= outstanding_next;
        dropping_any <= request ? (outstanding_added != '0) : (outstanding_kept != '0);
      end else begin
        dropping <= dropping - 8'(drop);
        dropping_any <= (dropping != 8'(drop));
      end
      if (abort) begin
        read_select <= DEPTH'(1);
        write_select <= DEPTH'(1);
        stored <= '0;
      end else begin
        if (write) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        stored <= stored + COUNT_BITS'(write) - COUNT_BITS'(pop);
      end
    end
  end

  // Beat entries. Each entry's registers belong to its own block, because an
  // array written on several gated clocks is read as a memory that the
  // equivalence tools cannot map.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic beat_clk;
    logic [127:0] beat;
    logic error;

    clock_gate u_beat_gate (
      .clk          (clk),
      .enable       (write & write_select[entry]),
      .test_enable  (scan_en),
      .gated_clk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= beat_data;
      error <= beat_error;
    end

    assign beats[entry] = beat;
    assign errors[entry] = error;
  end

  assign head_valid = (stored != '0);
  always_comb begin
    head_beat = '0;
    head_error = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_select[entry]) begin
        head_beat = head_beat | beats[entry];
        head_error = head_error | errors[entry];
      end
    end
  end

  assign head_word = head_beat[32 * word_index +: 32];

  // no beat due, this cycle's included
  assign idle = (outstanding == '0);

endmodule
