module es_page_alloc
  import es_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // pair choice for the decision stage
  input  logic [PAIRS-1:0][WQ_PTR_W-1:0]      queue_count,
  input  logic [PAIRS-1:0]                    drain,
  input  logic                                take_page,
  output logic                                pool_ready,
  output logic [PAIR_W-1:0]                   choice_pair,
  output logic [SLOT_W-1:0]                   choice_slot,

  // pages freed by the read side
  input  logic                                free_valid,
  input  logic [PAGE_W-1:0]                   free_page,

  // u_free
  output logic                                fifo_ren,
  output logic [WORD_ADDR_W-1:0]              fifo_raddr,
  input  logic [WORD_W-1:0]                   fifo_rdata,
  output logic                                fifo_wen,
  output logic [WORD_ADDR_W-1:0]              fifo_waddr,
  output logic [WORD_W-1:0]                   fifo_wdata,
  output logic [WORD_W-1:0]                   fifo_wmask
);

  logic [PAIRS-1:0][1:0]                      pf_count;
  logic [PAIRS-1:0][PREFETCH-1:0][SLOT_W-1:0] pf_slot;
  logic [PAIRS-1:0][SLOT_W:0]                 fresh;
  logic [PAIRS-1:0][SLOT_W-1:0]               fifo_head;
  logic [PAIRS-1:0][SLOT_W-1:0]               fifo_tail;
  logic [PAIRS-1:0][FIFO_COUNT_W-1:0]         fifo_count;
  logic [PAIRS-1:0]                           arrive;
  logic [PAIR_W-1:0]                          last_choice;
  logic [PAIR_W-1:0]                          last_fill;
  logic [PAIRS-1:0]                           eligible;
  logic [PAIRS-1:0][WQ_PTR_W-1:0]             length;
  logic [PAIRS-1:0]                           shortest;
  logic [PAIRS-1:0]                           pop;
  logic [PAIRS-1:0]                           fresh_done;
  logic [PAIRS-1:0]                           room_one;
  logic [PAIRS-1:0]                           room_two;
  logic [PAIRS-1:0]                           source_valid;
  logic [PAIRS-1:0][SLOT_W-1:0]               source_slot;
  logic [PAIRS-1:0]                           free_hit;
  logic [PAIRS-1:0]                           direct;
  logic [PAIRS-1:0]                           fifo_push;
  logic [PAIRS-1:0]                           fill_ok;
  logic                                       fill_any;
  logic [PAIR_W-1:0]                          fill_pick;
  logic [PAIRS-1:0]                           fill_here;
  logic [PAIR_W-1:0]                          free_pair;
  logic [SLOT_W-1:0]                          free_slot;
  logic [PAIRS-1:0][1:0]                      filled;
  logic [PAIRS-1:0]                           chosen;
  logic [PAIRS-1:0][1:0]                      order;
  logic [PAIRS-1:0][1:0]                      kept_if_pop;
  logic [PAIRS-1:0][1:0]                      direct_at_stay;
  logic [PAIRS-1:0][1:0]                      direct_at_pop;
  logic [PAIRS-1:0][PREFETCH-1:0][SLOT_W-1:0] slot_stay;
  logic [PAIRS-1:0][PREFETCH-1:0][SLOT_W-1:0] slot_pop;

  // round-robin pick, starting after the last pair served
  function automatic logic [PAIR_W-1:0] pick_after(input logic [PAIRS-1:0] request, input logic [PAIR_W-1:0] last);
    logic [PAIR_W-1:0] pick;
    pick = last;
    for (int step = PAIRS; step >= 1; step--) begin
      if (request[last + PAIR_W'(step)]) begin
        pick = last + PAIR_W'(step);
      end
    end
    return pick;
  endfunction

  assign free_pair = free_page[PAGE_W-1:SLOT_W];
  assign free_slot = free_page[SLOT_W-1:0];

  // pair choice: shortest queue after this cycle's drain, ties round-robin
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      eligible[p] = pf_count[p] != 2'd0;
      length[p] = drain[p] ? queue_count[p] - 1'b1 : queue_count[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      shortest[p] = eligible[p];
      for (int q = 0; q < PAIRS; q++) begin
        if (eligible[q] && length[q] < length[p]) begin
          shortest[p] = 1'b0;
        end
      end
    end
  end

  assign pool_ready = |eligible;
  assign choice_pair = pick_after(shortest, last_choice);
  assign choice_slot = pf_slot[choice_pair][0];

  // The same pick, one-hot, for the pops: a pair is chosen when it is among the shortest and no
  // other of them comes earlier after the last pair served. With no pair eligible the pick stays
  // at the last pair served, as pick_after returns it. The pops then need no encode and compare.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      order[p] = PAIR_W'(p) - last_choice - 1'b1;
    end
    for (int p = 0; p < PAIRS; p++) begin
      chosen[p] = shortest[p];
      for (int q = 0; q < PAIRS; q++) begin
        if (shortest[q] && order[q] < order[p]) begin
          chosen[p] = 1'b0;
        end
      end
      if (!pool_ready && last_choice == PAIR_W'(p)) begin
        chosen[p] = 1'b1;
      end
    end
  end

  // Prefetch sources: a fresh page while any are left, else a fifo read issued in the last
  // cycle, and a page freed in this cycle when there is room. Pops are not counted, because
  // the pop is known late; the refill then simply waits a cycle.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pop[p] = take_page && chosen[p];
      fresh_done[p] = fresh[p][SLOT_W];
      room_one[p] = {1'b0, pf_count[p]} + {2'b0, arrive[p]} < 3'd3;
      room_two[p] = {1'b0, pf_count[p]} + {2'b0, arrive[p]} < 3'd2;
      source_valid[p] = arrive[p] || (!fresh_done[p] && room_one[p]);
      source_slot[p] = arrive[p] ? fifo_rdata[p*FREE_LANE_W +: SLOT_W] : fresh[p][SLOT_W-1:0];
      free_hit[p] = free_valid && free_pair == PAIR_W'(p);
      direct[p] = free_hit[p] && (fresh_done[p] ? room_one[p] : room_two[p]);
      fifo_push[p] = free_hit[p] && !direct[p];
      fill_ok[p] = fresh_done[p] && fifo_count[p] != '0 && (free_hit[p] ? room_two[p] : room_one[p]);
      filled[p] = pf_count[p] + {1'b0, source_valid[p]} + {1'b0, direct[p]};
      kept_if_pop[p] = pf_count[p] - 2'd1;
      direct_at_stay[p] = pf_count[p] + {1'b0, source_valid[p]};
      direct_at_pop[p] = kept_if_pop[p] + {1'b0, source_valid[p]};
    end
  end

  // Next prefetch slots, worked out both for a pair that gives no page in this cycle and for one
  // that gives one, so that the late pop only selects between them. A write to a slot takes
  // precedence over the shift, and a freed page over a prefetch source.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int i = 0; i < PREFETCH; i++) begin
        slot_stay[p][i] = pf_slot[p][i];
        if (source_valid[p] && pf_count[p] == 2'(i)) begin
          slot_stay[p][i] = source_slot[p];
        end
        if (direct[p] && direct_at_stay[p] == 2'(i)) begin
          slot_stay[p][i] = free_slot;
        end
        slot_pop[p][i] = pf_slot[p][i];
        if (i < PREFETCH - 1) begin
          slot_pop[p][i] = pf_slot[p][i+1];
        end
        if (source_valid[p] && kept_if_pop[p] == 2'(i)) begin
          slot_pop[p][i] = source_slot[p];
        end
        if (direct[p] && direct_at_pop[p] == 2'(i)) begin
          slot_pop[p][i] = free_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_count <= '0;
      last_choice <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pf_count[p] <= pop[p] ? filled[p] - 1'b1 : filled[p];
      end
      if (take_page) begin
        last_choice <= choice_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int i = 0; i < PREFETCH; i++) begin
        pf_slot[p][i] <= pop[p] ? slot_pop[p][i] : slot_stay[p][i];
      end
    end
  end

  // fresh pages first after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (!fresh_done[p] && room_one[p]) begin
          fresh[p] <= fresh[p] + 1'b1;
        end
      end
    end
  end

  // fifo refill, one read a cycle
  assign fill_any = |fill_ok;
  assign fill_pick = pick_after(fill_ok, last_fill);

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      fill_here[p] = fill_any && fill_pick == PAIR_W'(p);
    end
  end

  assign fifo_ren = fill_any;
  assign fifo_raddr = fifo_head[fill_pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= '0;
      last_fill <= '0;
    end else begin
      arrive <= fill_here;
      if (fill_any) begin
        last_fill <= fill_pick;
      end
    end
  end

  // fifo write of a freed page that found the prefetch full
  assign fifo_wen = |fifo_push;
  assign fifo_waddr = fifo_tail[free_pair];
  assign fifo_wdata = {PAIRS{{(FREE_LANE_W-SLOT_W){1'b0}}, free_slot}};
  assign fifo_wmask = {{(WORD_W-FREE_LANE_W){1'b0}}, {FREE_LANE_W{1'b1}}} << (free_pair * FREE_LANE_W);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (fill_here[p]) begin
          fifo_head[p] <= fifo_head[p] + 1'b1;
        end
        if (fifo_push[p]) begin
          fifo_tail[p] <= fifo_tail[p] + 1'b1;
        end
        if (fifo_push[p] && !fill_here[p]) begin
          fifo_count[p] <= fifo_count[p] + 1'b1;
        end else if (fill_here[p] && !fifo_push[p]) begin
          fifo_count[p] <= fifo_count[p] - 1'b1;
        end
      end
    end
  end

endmodule
