package update_latency_pkg;

  int     instances = 0;
  int     finished = 0;
  int     banks_measured = 0;
  longint updates = 0;
  longint slot_reads = 0;
  longint slot_updates = 0;
  longint unmatched_reads = 0;
  longint unmatched_writes = 0;
  longint unplaced_reads = 0;
  longint lost_to_reset = 0;
  int     worst = 0;
  int     worst_slot = 0;

  // the generated main returns 0 once the final blocks have run, so a failed check ends the
  // process itself after flushing the log
  import "DPI-C" function void _exit(input int status);

endpackage

module update_latency_probe (
  input logic       clk,
  input logic       reset_n,
  input logic       pass_read,
  input logic       pass_update,
  input logic [7:0] pass_address,
  input logic       stream_access,
  input logic [7:0] stream_address,
  input logic       read_enable,
  input logic [7:0] read_address,
  input logic       write_enable,
  input logic [7:0] write_address
);

  typedef enum logic [1:0] {PASS_PLAIN, PASS_UPDATE, STREAM} kind_t;

  typedef struct {
    longint     id;
    kind_t      kind;
    logic [7:0] address;
    longint     read_cycle;
    logic       before_slot;
    int         pass;
  } access_t;

  access_t accesses [$];
  longint  cycle = 0;
  longint  next_id = 0;
  logic    armed = 1'b0;

  // last pass read request, marked if a stream access follows it
  longint last_read_id = -1;
  longint last_read_cycle = -2;
  int     last_read_pass = 0;

  // The pass is inferred from the read kinds within one window buffer: R1 updates, D1 reads,
  // R2 updates and D2 reads, each pass over every finger. Index 4 holds reads past D2.
  logic window_known = 1'b0;
  logic window_buffer = 1'b0;
  logic last_was_update = 1'b0;
  int   pass = 0;

  // results of this bank, by pass
  longint updates = 0;
  longint slot_reads [5] = '{default: 0};
  longint slot_updates [5] = '{default: 0};
  int     worst_slot [5] = '{default: 0};
  longint unmatched_reads = 0;
  longint unmatched_writes = 0;
  longint unplaced_reads = 0;
  longint lost_to_reset = 0;
  int     worst = 0;

  string path;

  initial update_latency_pkg::instances++;
  initial path = $sformatf("%m");

  function automatic int find_written(input logic [7:0] address);
    foreach (accesses[candidate]) begin
      if (accesses[candidate].kind != PASS_PLAIN && accesses[candidate].read_cycle >= 0
          && accesses[candidate].address == address)
        return candidate;
    end
    return -1;
  endfunction

  function automatic int find_unread();
    foreach (accesses[oldest]) begin
      if (accesses[oldest].read_cycle < 0)
        return oldest;
    end
    return -1;
  endfunction

  function automatic void record(input access_t access);
    int latency;
    latency = int'(cycle - access.read_cycle);
    updates++;
    if (latency > worst)
      worst = latency;
    if (access.before_slot) begin
      slot_updates[access.pass]++;
      if (latency > worst_slot[access.pass])
        worst_slot[access.pass] = latency;
    end
  endfunction

  function automatic void push(input kind_t kind, input logic [7:0] address);
    access_t access;
    access.id = next_id;
    access.kind = kind;
    access.address = address;
    access.read_cycle = -1;
    access.before_slot = 1'b0;
    access.pass = pass;
    accesses.push_back(access);
    next_id++;
  endfunction

  function automatic void follow_pass(input logic update, input logic buffer);
    if (!window_known || buffer != window_buffer) begin
      window_known = 1'b1;
      window_buffer = buffer;
      pass = update ? 0 : 4;
    end else if (update != last_was_update && pass < 4) begin
      pass++;
    end
    last_was_update = update;
  endfunction

  // every step sees the values from before the clock edge, as the bank macro does
  always @(posedge clk) begin
    int index;

    cycle++;
    if (!reset_n) begin
      armed = 1'b1;
      lost_to_reset += longint'(accesses.size());
      accesses.delete();
      window_known = 1'b0;
    end else if (armed) begin

      // port B write
      if (write_enable) begin
        index = find_written(write_address);
        if (index < 0) begin
          unmatched_writes++;
        end else begin
          if (accesses[index].kind == PASS_UPDATE)
            record(accesses[index]);
          accesses.delete(index);
        end
      end

      // requests at the bank inputs
      if (stream_access) begin
        if (last_read_cycle == cycle - 1) begin
          slot_reads[last_read_pass]++;
          foreach (accesses[entry]) begin
            if (accesses[entry].id == last_read_id)
              accesses[entry].before_slot = 1'b1;
          end
        end
        push(STREAM, stream_address);
      end
      if (pass_read) begin
        follow_pass(pass_update, pass_address[7]);
        last_read_id = next_id;
        last_read_cycle = cycle;
        last_read_pass = pass;
        if (pass == 4)
          unplaced_reads++;
        push(pass_update ? PASS_UPDATE : PASS_PLAIN, pass_address);
      end

      // port A read, in request order
      if (read_enable) begin
        index = find_unread();
        if (index < 0) begin
          unmatched_reads++;
        end else if (accesses[index].address != read_address) begin
          unmatched_reads++;
          accesses.delete(index);
        end else if (accesses[index].kind == PASS_PLAIN) begin
          accesses.delete(index);
        end else begin
          accesses[index].read_cycle = cycle;
        end
      end
    end
  end

  final begin
    string failure;

    // accesses still open at the end never completed
    unmatched_reads += longint'(accesses.size());
    $display("update_latency bank %s updates %0d worst %0d ", path, updates, worst,
             "slot_reads %0d %0d %0d %0d %0d slot_updates %0d %0d worst_slot %0d %0d ",
             slot_reads[0], slot_reads[1], slot_reads[2], slot_reads[3], slot_reads[4],
             slot_updates[0], slot_updates[2], worst_slot[0], worst_slot[2],
             "unplaced_reads %0d unmatched_reads %0d unmatched_writes %0d lost_to_reset %0d",
             unplaced_reads, unmatched_reads, unmatched_writes, lost_to_reset);

    update_latency_pkg::finished++;
    update_latency_pkg::updates += updates;
    update_latency_pkg::slot_reads += slot_reads.sum();
    update_latency_pkg::slot_updates += slot_updates.sum();
    update_latency_pkg::unmatched_reads += unmatched_reads;
    update_latency_pkg::unmatched_writes += unmatched_writes;
    update_latency_pkg::unplaced_reads += unplaced_reads;
    update_latency_pkg::lost_to_reset += lost_to_reset;
    if (updates > 0)
      update_latency_pkg::banks_measured++;
    if (worst > update_latency_pkg::worst)
      update_latency_pkg::worst = worst;
    foreach (worst_slot[index]) begin
      if (worst_slot[index] > update_latency_pkg::worst_slot)
        update_latency_pkg::worst_slot = worst_slot[index];
    end

    // the last bank to finish reports for all of them
    if (update_latency_pkg::finished == update_latency_pkg::instances) begin
      $display("update_latency banks %0d measured %0d updates %0d slot_reads %0d slot_updates %0d ",
               update_latency_pkg::instances, update_latency_pkg::banks_measured, update_latency_pkg::updates,
               update_latency_pkg::slot_reads, update_latency_pkg::slot_updates,
               "unplaced_reads %0d unmatched_reads %0d unmatched_writes %0d lost_to_reset %0d",
               update_latency_pkg::unplaced_reads, update_latency_pkg::unmatched_reads,
               update_latency_pkg::unmatched_writes, update_latency_pkg::lost_to_reset);
      failure = "";
      if (update_latency_pkg::unmatched_reads > 0 || update_latency_pkg::unmatched_writes > 0)
        failure = $sformatf("%0d unmatched reads and %0d unmatched writes", update_latency_pkg::unmatched_reads,
                            update_latency_pkg::unmatched_writes);
      else if (update_latency_pkg::unplaced_reads > 0)
        failure = $sformatf("%0d reads past D2 in one window buffer", update_latency_pkg::unplaced_reads);
      else if (update_latency_pkg::banks_measured < update_latency_pkg::instances)
        failure = $sformatf("no update measured in %0d of %0d banks",
                            update_latency_pkg::instances - update_latency_pkg::banks_measured,
                            update_latency_pkg::instances);
      if (failure != "") begin
        $display("UPDATE_LATENCY ERROR: %s", failure);
        $fflush;
        update_latency_pkg::_exit(1);
      end
      $display("FIGURE update_latency_cycles %0d", update_latency_pkg::worst);
      if (update_latency_pkg::slot_updates > 0)
        $display("FIGURE update_latency_slot_cycles %0d", update_latency_pkg::worst_slot);
      else
        $display("update_latency no update read just before a stream slot");
    end
  end

endmodule

bind engine_bank update_latency_probe u_update_latency_probe (
  .clk            (clk),
  .reset_n        (reset_n),
  .pass_read      (pass_read),
  .pass_update    (pass_update),
  .pass_address   (pass_address),
  .stream_access  (stream_access),
  .stream_address (stream_address),
  .read_enable    (a_enable),
  .read_address   (a_address),
  .write_enable   (b_enable),
  .write_address  (b_address)
);
