// Live range half of the unit, and the copy of a newly committed half into the
// horizontal tables.
//
// When the register file's half differs from the live one and its horizontal copy is
// not valid, we read that half of the vertical table in order and form a COARSE entry
// for every k and the eight FINE entries of every k in [-32, 31], one write in each
// free clock of the causal pass but the one after a write. The unit takes the new half at the first
// frame start after its copy is complete. The flag of a half clears when the host
// writes it, so a copy cut short by a reset is redone.
module base_table_copy (
  input  logic              clk,
  input  logic              rst,
  input  logic              frame_start,
  input  logic              range_live,
  input  logic              range_wr,
  output logic              live,
  output logic              causal_half,

  output logic [11:0]       read_address,
  input  logic [11:0]       read_entry,

  input  logic              free,
  output logic              write_request,
  output logic [13:0]       write_offset,
  output logic              write_near,
  output logic signed [8:0] write_fine,
  output logic signed [8:0] write_steps
);

  // Live half and copy flags
  // These keep their values through a reset, so a processing reset never leaves the
  // unit on a half whose copy it has not finished. Both halves of the initial tables
  // hold the default table, so both flags start set. The copy always writes half
  // range_live, which can't flip while the swap is pending.
  logic [1:0] copied;
  logic       live_next, busy, copy_done;

  initial begin
    copied      = 2'b11;
    live        = 1'b0;
    causal_half = 1'b0;
  end

  assign live_next = frame_start && copied[range_live] ? range_live : live;

  always_ff @(posedge clk) begin
    live        <= live_next;
    causal_half <= write_request ? range_live : live_next;
    if (copy_done) copied[range_live] <= 1'b1;
    if (range_wr)  copied[~range_live] <= 1'b0;
  end

  // Free clocks for a write
  // A write lands in the clock after its request, and the request clears the
  // table read register, which in a block RAM also blocks a write landing in
  // that clock. So no request follows a request.
  logic slot, write_landing;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_landing <= 1'b0;
    else     write_landing <= write_request;

  assign slot = free && !write_landing;

  // Prefetch of the vertical table
  // The table is read ahead into a queue of up to three entries from a fetch index of
  // its own, so that the block RAM's address comes from flops alone: a free clock is
  // known only in its own clock, from the channel bus, and must not reach the address.
  // A read is issued while the queue, with the read in flight, has room, and the
  // entry of a read is in read_entry in the next clock.
  logic [11:0]       fetch, head;
  logic              fetching, issue, available;
  logic [1:0]        queued;
  logic [2:0][11:0]  queue;
  logic              item_valid, item_near, finishing, move;

  assign issue        = busy && fetch != 12'd2049 && 3'(queued) + 3'(fetching) < 3'd3;
  assign available    = queued != 2'd0 || fetching;
  assign head         = queued != 2'd0 ? queue[0] : read_entry;
  assign read_address = {range_live, fetch[10:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch    <= '0;
      fetching <= 1'b0;
      queued   <= '0;
    end else begin
      fetching <= issue;
      if (!busy) begin
        fetch  <= '0;
        queued <= '0;
      end else begin
        if (issue) fetch <= fetch + 12'd1;
        queued <= queued + 2'(fetching) - 2'(move);
      end
    end

  // A move takes the head; an entry that arrives lands behind those left
  always_ff @(posedge clk) begin
    if (move && queued != 2'd0) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (fetching && !(move && queued == 2'd0)) queue[move ? queued - 2'd1 : queued] <= read_entry;
  end

  // Item sequence
  // A move takes the head of the queue, PHI[index], as the upper entry of the next k.
  // A near k stays for eight free clocks, one for each fraction, and every other k
  // for one.
  logic [11:0]        index;
  logic [10:0]        item_k;
  logic [2:0]         item_fraction;
  logic signed [11:0] lower_entry, upper_entry;

  assign finishing = !item_valid || !item_near || item_fraction == 3'd7;
  assign move      = slot && busy && finishing && index != 12'd2049 && available;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy       <= 1'b0;
      index      <= '0;
      item_valid <= 1'b0;
    end else begin
      index <= !busy ? '0 : move ? index + 12'd1 : index;
      if (!busy)           busy <= range_live != live && !copied[range_live];
      else if (copy_done)  busy <= 1'b0;
      if (move)                      item_valid <= index != '0;
      else if (slot && finishing)    item_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (move) begin
      logic [11:0] k_index;
      k_index       = index - 12'd1;
      lower_entry   <= upper_entry;
      upper_entry   <= index[11] ? 12'sd0 : $signed(head);
      item_k        <= k_index[10:0];
      item_fraction <= '0;
      item_near     <= k_index >= 12'd992 && k_index < 12'd1056;
    end else if (slot) begin
      item_fraction <= item_fraction + 3'd1;
    end

  // Entry pipeline, advancing in free clocks only
  // t = 8 PHI[k] + f (PHI[k + 1] - PHI[k]) and u = PHI[k] + PHI[k + 1], then
  // FINE = sign(t) min((abs(t) + 3) >> 3, max(abs(s) - 1, 0)) for s = 8k + f and
  // COARSE = sign(u) min((abs(u) + 7) >> 4, max(abs(k) - 1, 0)) in loop steps.
  logic [5:2]         stage_valid;
  logic [10:0]        stage_k [2:5];
  logic [2:0]         stage_fraction [2:5];
  logic [5:2]         stage_near;
  logic               output_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid  <= '0;
      output_valid <= 1'b0;
    end else if (slot) begin
      stage_valid  <= {stage_valid[4:2], item_valid};
      output_valid <= stage_valid[5];
    end

  always_ff @(posedge clk)
    if (slot) begin
      stage_k[2]        <= item_k;
      stage_fraction[2] <= item_fraction;
      stage_near[2]     <= item_near;
      for (int n = 3; n <= 5; n++) begin
        stage_k[n]        <= stage_k[n-1];
        stage_fraction[n] <= stage_fraction[n-1];
        stage_near[n]     <= stage_near[n-1];
      end
    end

  // Stage 2: rise and pair sum
  logic signed [12:0] rise, pair_sum;
  logic signed [11:0] base_entry;

  always_ff @(posedge clk)
    if (slot) begin
      rise       <= 13'(upper_entry) - 13'(lower_entry);
      pair_sum   <= 13'(upper_entry) + 13'(lower_entry);
      base_entry <= lower_entry;
    end

  // Stage 3: partial sums of t, magnitudes and holds
  logic signed [15:0] low_terms, high_terms;
  logic               pair_negative;
  logic [11:0]        pair_magnitude;
  logic [9:0]         coarse_hold;
  logic [7:0]         fine_hold;

  always_ff @(posedge clk)
    if (slot) begin
      logic [2:0]        f;
      logic signed [10:0] k;
      logic signed [8:0]  s;
      logic [10:0]        k_magnitude;
      logic [8:0]         s_magnitude;
      f = stage_fraction[2];
      k = $signed(stage_k[2] ^ 11'h400);
      s = $signed({stage_k[2][5:0], f});
      k_magnitude = k < 0 ? 11'(-k) : 11'(k);
      s_magnitude = s < 0 ? 9'(-s) : 9'(s);

      low_terms      <= (16'(base_entry) <<< 3) + (f[0] ? 16'(rise) : 16'sd0);
      high_terms     <= (f[1] ? 16'(rise) <<< 1 : 16'sd0) + (f[2] ? 16'(rise) <<< 2 : 16'sd0);
      pair_negative  <= pair_sum < 0;
      pair_magnitude <= pair_sum < 0 ? 12'(-pair_sum) : 12'(pair_sum);
      coarse_hold    <= k_magnitude == '0 ? 10'd0 : 10'(k_magnitude - 11'd1);
      fine_hold      <= s_magnitude == '0 ? 8'd0 : 8'(s_magnitude - 9'd1);
    end

  // Stage 4: t, and the coarse magnitude held
  logic signed [15:0] interpolated;
  logic               coarse_negative;
  logic [7:0]         coarse_magnitude;
  logic [7:0]         fine_hold_4;

  always_ff @(posedge clk)
    if (slot) begin
      logic [8:0] rounded;
      rounded = 9'((pair_magnitude + 12'd7) >> 4);
      interpolated     <= low_terms + high_terms;
      coarse_negative  <= pair_negative;
      coarse_magnitude <= 10'(rounded) > coarse_hold ? coarse_hold[7:0] : rounded[7:0];
      fine_hold_4      <= fine_hold;
    end

  // Stage 5: the fine magnitude rounded
  logic       fine_negative, coarse_negative_5;
  logic [10:0] fine_rounded;
  logic [7:0] coarse_magnitude_5, fine_hold_5;

  always_ff @(posedge clk)
    if (slot) begin
      logic [15:0] magnitude;
      magnitude = interpolated < 0 ? 16'(-interpolated) : 16'(interpolated);
      fine_negative      <= interpolated < 0;
      fine_rounded       <= 11'((magnitude + 16'd3) >> 3);
      coarse_negative_5  <= coarse_negative;
      coarse_magnitude_5 <= coarse_magnitude;
      fine_hold_5        <= fine_hold_4;
    end

  // Output: entries with their signs, and the write address in offset form
  always_ff @(posedge clk)
    if (slot) begin
      logic [7:0] fine_magnitude;
      fine_magnitude = fine_rounded > 11'(fine_hold_5) ? fine_hold_5 : fine_rounded[7:0];
      write_fine   <= fine_negative ? -$signed({1'b0, fine_magnitude}) : $signed({1'b0, fine_magnitude});
      write_steps  <= coarse_negative_5 ? -$signed({1'b0, coarse_magnitude_5}) : $signed({1'b0, coarse_magnitude_5});
      write_offset <= {stage_k[5], stage_fraction[5]};
      write_near   <= stage_near[5];
    end

  assign write_request = slot && output_valid;

  // The last write is COARSE[1023], and it lands in the next clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) copy_done <= 1'b0;
    else     copy_done <= write_request && write_offset == {11'd2047, 3'd0};

`ifndef SYNTHESIS
  // The register file accepts no range write and no commit while a swap is pending.
  logic range_live_before;

  always_ff @(posedge clk) begin
    range_live_before <= range_live;
    if (range_wr === 1'b1 && range_live !== live)
      $error("base_table_copy: range table write while a swap is pending");
    if (busy === 1'b1 && range_live !== range_live_before)
      $error("base_table_copy: live half flipped during a copy");
  end
`endif

endmodule
