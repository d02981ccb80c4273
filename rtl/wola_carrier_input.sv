// -----------------------------------------------------------------------------
// wola_carrier_input.sv
// Input buffer, credits, read slots and symbol sequencing
// -----------------------------------------------------------------------------

module wola_carrier_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic        in_credit,

  input  logic        sym_start,
  input  logic        sym_mute,
  input  logic        sym_numerology,
  input  logic        sym_tail_valid,
  input  logic [7:0]  sym_prefix,
  input  logic [7:0]  sym_window,
  input  logic [7:0]  sym_window_next,

  input  logic        memory_block,

  output logic [1:0]  slot,
  output logic        sample_head,
  output logic        sample_tail,
  output logic        sample_suffix,
  output logic        sample_busy,
  output logic [7:0]  sample_ramp_address,
  output logic [7:0]  sample_tail_read_address,
  output logic [7:0]  sample_tail_write_address,
  output logic        sample_valid,

  output logic        buffer_write,
  output logic [7:0]  buffer_write_address,
  output logic [31:0] buffer_write_data,
  output logic        buffer_read,
  output logic [7:0]  buffer_read_address,

  output logic        underflow,
  output logic        misalign,
  output logic        busy
);

  localparam logic [8:0] CREDITS = 9'd256;

  // ---------------------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------------------

  // Slot 0 is the cycle after a buffer read edge. A symbol start sampled at
  // edge R-4 forces slot 1 from edge R-3, so the first read falls at edge R.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (sym_start) begin
      slot <= 2'd1;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol sequencer
  // ---------------------------------------------------------------------------

  logic        symbol_active;
  logic        symbol_mute;
  logic        symbol_numerology;
  logic        symbol_tail_valid;
  logic [7:0]  symbol_prefix;
  logic [7:0]  symbol_window;
  logic [7:0]  symbol_window_next;
  logic        symbol_parity;
  logic [11:0] symbol_last;
  logic [11:0] sample_index;
  logic [11:0] start_last;

  assign start_last = {4'd0, sym_prefix} + (sym_numerology ? 12'd1023 : 12'd2047);

  // The index of sample n is valid from edge R-3 to edge R+1 of its read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active      <= 1'b0;
      symbol_mute        <= 1'b1;
      symbol_numerology  <= 1'b0;
      symbol_tail_valid  <= 1'b0;
      symbol_prefix      <= '0;
      symbol_window      <= '0;
      symbol_window_next <= '0;
      symbol_parity      <= 1'b0;
      symbol_last        <= '0;
      sample_index       <= '0;
    end else if (sym_start) begin
      symbol_active      <= 1'b1;
      symbol_mute        <= sym_mute;
      symbol_numerology  <= sym_numerology;
      symbol_tail_valid  <= sym_tail_valid;
      symbol_prefix      <= sym_prefix;
      symbol_window      <= sym_window;
      symbol_window_next <= sym_window_next;
      symbol_parity      <= ~symbol_parity;
      symbol_last        <= start_last;
      sample_index       <= '0;
    end else if ((slot == 2'd0) && symbol_active) begin
      if (sample_index == symbol_last) begin
        symbol_active <= 1'b0;
      end
      sample_index <= sample_index + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample controls
  // ---------------------------------------------------------------------------

  logic [11:0] suffix_offset;
  logic        head_now;
  logic        suffix_now;
  logic        sample_unmuted;
  logic        sample_first;
  logic        sample_muted_first;

  assign suffix_offset = sample_index - {4'd0, symbol_prefix};
  assign head_now      = symbol_active && (sample_index < {4'd0, symbol_window});
  assign suffix_now    = symbol_active
                      && !symbol_mute
                      && (sample_index >= {4'd0, symbol_prefix})
                      && (suffix_offset < {4'd0, symbol_window_next});

  // Loaded at edge R-2 and held for one sample period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_head               <= 1'b0;
      sample_tail               <= 1'b0;
      sample_suffix             <= 1'b0;
      sample_busy               <= 1'b0;
      sample_unmuted            <= 1'b0;
      sample_first              <= 1'b0;
      sample_muted_first        <= 1'b0;
      sample_ramp_address       <= '0;
      sample_tail_read_address  <= '0;
      sample_tail_write_address <= '0;
    end else if (slot == 2'd1) begin
      sample_head               <= head_now;
      sample_tail               <= head_now && symbol_tail_valid;
      sample_suffix             <= suffix_now;
      sample_busy               <= symbol_active && (!symbol_mute || (head_now && symbol_tail_valid));
      sample_unmuted            <= symbol_active && !symbol_mute;
      sample_first              <= sample_index == 12'd0;
      sample_muted_first        <= symbol_active && symbol_mute && (sample_index == 12'd0);
      sample_ramp_address       <= {symbol_numerology, sample_index[6:0]};
      sample_tail_read_address  <= {~symbol_parity, sample_index[6:0]};
      sample_tail_write_address <= {symbol_parity, suffix_offset[6:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer head
  // ---------------------------------------------------------------------------

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [7:0]  first_address_0;
  logic [7:0]  first_address_1;
  logic [1:0]  first_count;
  logic [13:0] discard_count;
  logic        discard_expect_first;
  logic        discard_check_first;
  logic        dropping;
  logic        symbol_zero;

  logic        write_now;
  logic        stored;
  logic        available;
  logic        first_hit;
  logic        head_first;
  logic        discarding;
  logic        discard_stop;
  logic        head_ready;
  logic        read_turn;
  logic        read_now;
  logic        underflow_now;
  logic        misalign_now;
  logic        discard_start;
  logic        discard_now;
  logic        drop_now;
  logic        advance;
  logic        push;
  logic        pop;
  logic [11:0] late_count;
  logic [13:0] discard_left;
  logic [14:0] discard_total;
  logic        discard_chained;

  // An entry counts as available at read edge R when it is written at R-1 at
  // the latest, which includes the one in the input register now.
  assign write_now  = in_valid && !memory_block;
  assign stored     = write_pointer != read_pointer;
  assign available  = stored || write_now;
  assign first_hit  = (first_count != 2'd0) && (first_address_0 == read_pointer[7:0]);
  assign head_first = stored ? first_hit : in_first;
  assign discarding = discard_count != 14'd0;

  // A first entry that ends a late discard stays at the head and can be read
  // in the same cycle.
  assign discard_stop = discarding && discard_check_first && available && head_first;
  assign head_ready   = available && (!discarding || discard_stop);

  // Read decision, made in slot 2 for the read at the following edge
  assign read_turn     = (slot == 2'd2) && sample_unmuted && !symbol_zero && !memory_block;
  assign read_now      = read_turn && head_ready && (head_first == sample_first);
  assign underflow_now = read_turn && !head_ready;
  assign misalign_now  = read_turn && head_ready && (head_first != sample_first);
  assign discard_start = (slot == 2'd2) && sample_muted_first && head_ready && head_first && !memory_block;

  // Entries that never reach the window
  // A drop goes on through a discard that starts during it, so the count
  // begins at the next first entry.
  assign discard_now = discarding && available && !discard_stop && (!dropping || head_first) && !memory_block;
  assign drop_now    = dropping && available && !head_first && !read_now && !memory_block;

  assign advance = read_now || discard_now || drop_now;
  assign push    = write_now && in_first && !(advance && !stored);
  assign pop     = advance && stored && first_hit;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (advance) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // First-sample addresses, oldest in entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_address_0 <= '0;
      first_address_1 <= '0;
      first_count     <= '0;
    end else begin
      if (push && !pop) begin
        if (first_count == 2'd0) begin
          first_address_0 <= write_pointer[7:0];
        end else begin
          first_address_1 <= write_pointer[7:0];
        end
        if (first_count != 2'd2) begin
          first_count <= first_count + 2'd1;
        end
      end else if (pop && !push) begin
        first_address_0 <= first_address_1;
        first_count     <= first_count - 2'd1;
      end else if (pop && push) begin
        if (first_count == 2'd1) begin
          first_address_0 <= write_pointer[7:0];
        end else begin
          first_address_0 <= first_address_1;
          first_address_1 <= write_pointer[7:0];
        end
      end
    end
  end

  // Owed entries
  // An underflow during a running discard adds its symbol to the count and
  // leaves first flags unchecked, because the owed symbol's own first entry
  // can no longer be told from a short symbol. A sum past the counter's range
  // adds nothing.
  assign late_count      = symbol_last - sample_index + 12'd1;
  assign discard_left    = discard_stop ? 14'd0 : discard_count - {13'd0, discard_now};
  assign discard_total   = {1'b0, discard_left} + {3'd0, late_count};
  assign discard_chained = discard_left != 14'd0;

  // Discard, drop and zeroed symbol
  // A late sample 0 carries its own first flag, so the check for a short
  // symbol starts with the entry after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count        <= '0;
      discard_expect_first <= 1'b0;
      discard_check_first  <= 1'b0;
      dropping             <= 1'b0;
      symbol_zero          <= 1'b0;
    end else begin
      if (discard_start) begin
        discard_count        <= {2'd0, symbol_last} + 14'd1;
        discard_expect_first <= 1'b0;
        discard_check_first  <= 1'b0;
      end else if (underflow_now && !discard_total[14]) begin
        discard_count        <= discard_total[13:0];
        discard_expect_first <= sample_first && !discard_chained;
        discard_check_first  <= !sample_first && !discard_chained;
      end else begin
        discard_count <= discard_left;
        if (discard_now) begin
          discard_expect_first <= 1'b0;
          discard_check_first  <= discard_check_first || discard_expect_first;
        end
      end

      if (misalign_now && sample_first) begin
        dropping <= 1'b1;
      end else if (available && head_first) begin
        dropping <= 1'b0;
      end

      if (sym_start) begin
        symbol_zero <= 1'b0;
      end else if (underflow_now || misalign_now) begin
        symbol_zero <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer ports
  // ---------------------------------------------------------------------------

  logic read_delay;

  assign buffer_write         = write_now;
  assign buffer_write_address = write_pointer[7:0];
  assign buffer_write_data    = in_data;

  // Read issued at edge R-1, data registered at R+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read         <= 1'b0;
      buffer_read_address <= '0;
      read_delay          <= 1'b0;
      sample_valid        <= 1'b0;
    end else begin
      buffer_read <= read_now;
      if (read_now) begin
        buffer_read_address <= read_pointer[7:0];
      end
      read_delay   <= buffer_read;
      sample_valid <= read_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [8:0] credit_pending;
  logic       credit_now;

  assign credit_now = credit_pending != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pending <= CREDITS;
      in_credit      <= 1'b0;
    end else begin
      credit_pending <= credit_pending + {8'd0, advance} - {8'd0, credit_now};
      in_credit      <= credit_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign underflow = underflow_now;
  assign misalign  = misalign_now || discard_stop;
  assign busy      = discarding || credit_now || (symbol_active && !symbol_mute);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The two-port macro has no conflict handling.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(buffer_read && buffer_write && (buffer_read_address == buffer_write_address)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && (first_count == 2'd2)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(underflow_now && discarding && !sample_first));

endmodule
