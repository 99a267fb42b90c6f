`timescale 1ns/1ps

// Traffic for the bench: element values, flits and planned epochs
package sae_traffic;
  import sae_model::*;

  localparam int STYLE_NORMAL = 0;
  localparam int STYLE_SPECIAL = 1;
  localparam int STYLE_BITS = 2;

  class sae_plan;
    int epoch_number;
    bit next_bank;
    bit flush_mark[2];

    function new();
      epoch_number = 0;
      next_bank = 0;
      flush_mark[0] = 0;
      flush_mark[1] = 0;
    endfunction

    // ------------------------------------------------------------------
    // Data

    function logic [31:0] random_fp32(int style);
      logic sign;
      logic [22:0] fraction;
      int category;
      sign = 1'($urandom());
      fraction = 23'($urandom());
      if (style == STYLE_BITS)
        return $urandom();
      if (style == STYLE_NORMAL)
        return {sign, 8'(112 + $urandom_range(30)), fraction};
      category = $urandom_range(99);
      if (category < 50)
        return {sign, 8'(100 + $urandom_range(54)), fraction};
      if (category < 58)
        return {sign, 31'b0};
      if (category < 64)
        return {sign, 8'h00, fraction == 0 ? 23'd1 : fraction};
      if (category < 69)
        return {sign, 8'hFF, 23'b0};
      if (category < 74)
        return {sign, 8'hFF, fraction == 0 ? 23'h40_0001 : fraction};
      if (category < 80)
        return {sign, 8'(250 + $urandom_range(4)), fraction};
      if (category < 86)
        return {sign, 8'(1 + $urandom_range(3)), fraction};
      if (category < 92)
        return {sign, 8'd127, 23'($urandom_range(7))};
      return $urandom();
    endfunction

    function logic [15:0] random_bf16(int style);
      logic [31:0] value;
      value = random_fp32(style);
      if (value[30:23] == 8'hFF && value[22:0] != 0 && value[22:16] == 0)
        value[16] = 1;
      return value[31:16];
    endfunction

    function logic [511:0] random_data(logic [1:0] op, int style);
      logic [511:0] data;
      if (op[0])
        for (int index = 0; index < 32; index++)
          data[16*index +: 16] = random_bf16(style);
      else
        for (int index = 0; index < 16; index++)
          data[32*index +: 32] = random_fp32(style);
      return data;
    endfunction

    // ------------------------------------------------------------------
    // Flits

    function sae_flit make_flit(logic [1:0] op, int row, int col, int stride_log,
                                          logic [511:0] data);
      sae_flit flit = new();
      flit.op = op;
      flit.row = 5'(row);
      flit.col = 6'(col);
      flit.stride_log = 3'(stride_log);
      flit.data = data;
      return flit;
    endfunction

    // An aligned stride-1 FP32 flit covers exactly one line
    function sae_flit line_flit(int line, logic [1:0] op, logic [511:0] data);
      return make_flit(op, line >> 2, (line & 3) * 16, 0, data);
    endfunction

    // One-line FP32 flit with ordinary values
    function sae_flit fp32_line(int line, logic [1:0] op = OP_FP32_ADD);
      return line_flit(line, op, random_data(OP_FP32_ADD, STYLE_NORMAL));
    endfunction

    function sae_flit random_flit(sae_epoch epoch, logic [1:0] op, int stride_log,
                                            int style);
      sae_flit flit;
      for (int attempt = 0; attempt < 64; attempt++) begin
        flit = make_flit(op, $urandom_range(31), $urandom_range(63), stride_log,
                         random_data(op, style));
        if (epoch.numbering_allows(flit))
          return flit;
      end
      return line_flit($urandom_range(LINES - 1), op[1] ? OP_FP32_STORE : OP_FP32_ADD,
                       random_data(OP_FP32_ADD, style));
    endfunction

    function logic [1:0] random_op();
      int pick = $urandom_range(99);
      if (pick < 40)
        return OP_FP32_ADD;
      if (pick < 70)
        return OP_BF16_ADD;
      if (pick < 85)
        return OP_FP32_STORE;
      return OP_BF16_STORE;
    endfunction

    function int random_stride_log();
      int pick = $urandom_range(99);
      if (pick < 45)
        return 0;
      if (pick < 60)
        return 1;
      return $urandom_range(7);
    endfunction

    // ------------------------------------------------------------------
    // Epochs

    function sae_epoch new_epoch();
      sae_epoch epoch = new(next_bank, epoch_number);
      epoch_number++;
      next_bank = !next_bank;
      if (flush_mark[epoch.bank]) begin
        epoch.flushed = 1;
        flush_mark[epoch.bank] = 0;
      end
      return epoch;
    endfunction

    // Every line once, in order, one FP32 add each
    function sae_epoch single_pass_epoch(int style);
      sae_epoch epoch = new_epoch();
      for (int line = 0; line < LINES; line++)
        epoch.add_flit(line_flit(line, OP_FP32_ADD, random_data(OP_FP32_ADD, style)));
      return epoch;
    endfunction

    function sae_epoch mixed_epoch(int flits, int style);
      sae_epoch epoch = new_epoch();
      for (int index = 0; index < flits; index++)
        epoch.add_flit(random_flit(epoch, random_op(), random_stride_log(), style));
      return epoch;
    endfunction

    // Updates of one line confined to a few lines, so that reordering parks them
    function sae_epoch crowded_epoch(int flits, int line_count, int style);
      sae_epoch epoch = new_epoch();
      int first = $urandom_range(LINES - line_count - 2);
      sae_flit flit;
      for (int index = 0; index < flits; index++) begin
        int pick = $urandom_range(99);
        int line = first + $urandom_range(line_count - 1);
        if (pick < 15) begin
          flit = make_flit(OP_BF16_ADD, line >> 2, (line & 3) * 16, 0,
                           random_data(OP_BF16_ADD, style));
          if (!epoch.numbering_allows(flit))
            flit = line_flit(line, OP_FP32_ADD, random_data(OP_FP32_ADD, style));
        end else if (pick < 30) begin
          flit = line_flit(line, OP_FP32_STORE, random_data(OP_FP32_STORE, style));
        end else begin
          flit = line_flit(line, OP_FP32_ADD, random_data(OP_FP32_ADD, style));
        end
        epoch.add_flit(flit);
      end
      return epoch;
    endfunction

    // Two epochs of different banks share the link in random order
    function void interleave(ref sae_flit merged[$], input sae_flit first[$],
                                       input sae_flit second[$]);
      int first_index = 0;
      int second_index = 0;
      merged.delete();
      while (first_index < first.size() || second_index < second.size()) begin
        if (second_index >= second.size()
            || (first_index < first.size() && $urandom_range(1) == 0)) begin
          merged.push_back(first[first_index]);
          first_index++;
        end else begin
          merged.push_back(second[second_index]);
          second_index++;
        end
      end
    endfunction

    // Updates sent ahead of an update of the same line with a lower number
    function int early_updates(sae_flit order[$]);
      int count = 0;
      int lines_here[$];
      int lines_later[$];
      for (int here = 0; here < order.size(); here++) begin
        order[here].touched_lines(lines_here);
        foreach (lines_here[index]) begin
          bit early = 0;
          for (int later = here + 1; later < order.size() && !early; later++) begin
            if (order[later].bank != order[here].bank || order[later].number >= order[here].number)
              continue;
            order[later].touched_lines(lines_later);
            foreach (lines_later[other])
              if (lines_later[other] == lines_here[index])
                early = 1;
          end
          count += early;
        end
      end
      return count;
    endfunction

    function void shuffle(ref sae_flit flits[$]);
      for (int index = flits.size() - 1; index > 0; index--) begin
        int other = $urandom_range(index);
        sae_flit swap = flits[index];
        flits[index] = flits[other];
        flits[other] = swap;
      end
    endfunction

    // Shuffle within windows, keeping every window's early updates within the budget. Two
    // windows can be in the engine at once, so the budget is kept under half of the 64 entries.
    function void shuffle_windows(ref sae_flit flits[$], input int window,
                                            input int budget);
      for (int start = 0; start < flits.size(); start += window) begin
        sae_flit slice[$];
        sae_flit trial[$];
        int stop = start + window > flits.size() ? flits.size() : start + window;
        for (int index = start; index < stop; index++)
          slice.push_back(flits[index]);
        for (int attempt = 0; attempt < 24; attempt++) begin
          trial = slice;
          shuffle(trial);
          if (early_updates(trial) <= budget) begin
            for (int index = start; index < stop; index++)
              flits[index] = trial[index - start];
            break;
          end
        end
      end
    endfunction

    // A sparse epoch shows the ZERO start whatever the staging memories held
    function sae_epoch sparse_epoch(int flits);
      sae_epoch epoch = new_epoch();
      while (epoch.flits < flits) begin
        sae_flit flit;
        if ($urandom_range(1) == 0)
          flit = random_flit(epoch, $urandom_range(1) ? OP_BF16_ADD : OP_FP32_ADD,
                             1 + $urandom_range(6), STYLE_NORMAL);
        else
          flit = line_flit($urandom_range(LINES - 1), OP_FP32_ADD, random_data(OP_FP32_ADD,
                                                                                STYLE_NORMAL));
        epoch.add_flit(flit);
      end
      return epoch;
    endfunction
  endclass

endpackage
