// Micro-op queue of a lane, holding each entry from arrival until write-back.
module vls_lane_queue
  import vls_pkg::*;
#(
  parameter int DEPTH = LANE_QUEUE_DEPTH,
  localparam int INDEX = $clog2(DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        alloc,
  input  uop_t                        alloc_uop,
  output logic [INDEX-1:0]            alloc_entry,

  input  logic                        grant,
  input  logic [DEPTH-1:0]            grant_entry,
  input  logic [3:0]                  grant_read,

  input  logic                        load_ready,
  input  logic                        perm_ready,
  output logic                        issue,
  output uop_t                        issue_uop,
  output logic [3:0]                  issue_reads,
  output logic                        issue_load,
  output logic                        issue_perm,

  input  logic                        retire,

  output uop_t [DEPTH-1:0]            entries,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0]            entry_writes,
  output logic [DEPTH-1:0][3:0]       entry_pending,
  output logic [INDEX-1:0]            head_entry,
  output logic [DEPTH-1:0]            head_upper,
  output logic [DEPTH-1:0]            tail_below
);

  // POINTERS
  // One wrap bit above the index tells a full queue from an empty one. The depth need not be a power of two, so
  // the index wraps from DEPTH - 1 to 0 and toggles the wrap bit.
  function automatic logic [INDEX:0] advance(logic [INDEX:0] pointer);
    if (pointer[INDEX-1:0] == INDEX'(DEPTH - 1)) begin
      return {~pointer[INDEX], {INDEX{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  logic [INDEX:0] head;
  logic [INDEX:0] next_issue;
  logic [INDEX:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      next_issue <= '0;
      tail <= '0;
    end else begin
      if (retire) begin
        head <= advance(head);
      end
      if (issue) begin
        next_issue <= advance(next_issue);
      end
      if (alloc) begin
        tail <= advance(tail);
      end
    end
  end

  logic [INDEX-1:0] issue_entry;

  assign head_entry = head[INDEX-1:0];
  assign issue_entry = next_issue[INDEX-1:0];
  assign alloc_entry = tail[INDEX-1:0];

  // AGE MASKS
  // Entries at or above the head, and below the tail, kept ready for the collector's searches.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_upper <= '1;
      tail_below <= '0;
    end else begin
      if (retire) begin
        head_upper <= head_entry == INDEX'(DEPTH - 1) ? '1 : head_upper & ~(DEPTH'(1) << head_entry);
      end
      if (alloc) begin
        tail_below <= alloc_entry == INDEX'(DEPTH - 1) ? '0 : tail_below | (DEPTH'(1) << alloc_entry);
      end
    end
  end

  // ARRIVING CLASS
  logic alloc_writes;
  logic alloc_load;
  logic alloc_load_mask;
  logic alloc_perm;
  logic alloc_barrier;

  vls_lane_decode u_decode (
    .op(alloc_uop.op),
    .barrier(alloc_barrier),
    .alu(),
    .compare(),
    .multiply(),
    .widen_add(),
    .widen_multiply(),
    .narrow(),
    .mask_logic(),
    .mask_count(),
    .reduce(),
    .read_elem(),
    .write_elem(),
    .load(alloc_load),
    .load_mask(alloc_load_mask),
    .store(),
    .store_mask(),
    .perm_out(),
    .perm_write(alloc_perm),
    .writes(alloc_writes)
  );

  // ENTRIES
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_perm;
  logic [DEPTH-1:0] entry_barrier;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write_here;
    logic entry_clk;

    assign write_here = alloc && alloc_entry == INDEX'(e);

    vls_clock_gate u_gate (
      .clk(clk),
      .enable(write_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    uop_t stored_uop;
    logic stored_writes;
    logic stored_load;
    logic stored_perm;
    logic stored_barrier;

    always_ff @(posedge entry_clk) begin
      stored_uop <= alloc_uop;
      stored_writes <= alloc_writes;
      stored_load <= alloc_load | alloc_load_mask;
      stored_perm <= alloc_perm;
      stored_barrier <= alloc_barrier;
    end

    assign entries[e] = stored_uop;
    assign entry_writes[e] = stored_writes;
    assign entry_load[e] = stored_load;
    assign entry_perm[e] = stored_perm;
    assign entry_barrier[e] = stored_barrier;

    // VALID AND PENDING READS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_pending[e] <= '0;
      end else begin
        if (write_here) begin
          entry_valid[e] <= 1'b1;
          entry_pending[e] <= {alloc_uop.rd_mask, alloc_uop.rd_vd, alloc_uop.rd_vs1, alloc_uop.rd_vs2};
        end else begin
          if (retire && head_entry == INDEX'(e)) begin
            entry_valid[e] <= 1'b0;
          end
          if (grant && grant_entry[e]) begin
            entry_pending[e] <= entry_pending[e] & ~grant_read;
          end
        end
      end
    end
  end

  // ISSUE
  // The oldest unissued entry has every older entry issued, so a read granted this cycle is its own. It can
  // issue with its last read.
  logic       waiting;
  logic [3:0] pending;
  logic       oldest;
  logic       ready;

  assign waiting = next_issue != tail;
  assign pending = entry_pending[issue_entry];
  assign oldest = next_issue == head;

  assign ready = waiting
               && (pending & (pending - 4'd1)) == 4'b0000
               && (!entry_load[issue_entry] || load_ready)
               && (!entry_perm[issue_entry] || perm_ready)
               && (!entry_barrier[issue_entry] || oldest);

  assign issue = ready && (pending == 4'b0000 || grant);

  assign issue_uop = entries[issue_entry];
  assign issue_reads = {issue_uop.rd_mask, issue_uop.rd_vd, issue_uop.rd_vs1, issue_uop.rd_vs2};
  assign issue_load = entry_load[issue_entry];
  assign issue_perm = entry_perm[issue_entry];

endmodule
