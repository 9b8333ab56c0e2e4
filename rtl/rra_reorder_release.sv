// Release engine: walks the frames an update released, in SN order.
//
// A walk reads the session's last released PN (word 1) once, releases one
// frame a cycle through a pick stage and a check stage, compares each PN with
// the running last PN of the same key generation, and writes word 1 back
// when the walk ends. A timeout
// walk frees its session at the end instead. One walk can wait behind the
// active one. An arrival released at once or discarded carries its own
// fields in the walk, so only held frames use held-frame records.

module rra_reorder_release
  import rra_pkg::*;
#(
  parameter int RECORD_BITS = 5
) (
  input logic clk,
  input logic reset,
  input logic scan_en,

  // Walk from the update stage. Every update writes the free queue entry,
  // and job_valid, which comes late, only decides whether it counts.
  input logic job_write,
  input logic job_valid,
  input logic job_pn_read,
  input logic [SESSION_BITS-1:0] job_session,
  input logic [1:0] job_kind,
  input logic job_forced,
  input logic job_fresh,
  input logic [11:0] job_start,
  input logic [63:0] job_mask,
  input logic [32*RECORD_BITS-1:0] job_slots,
  input logic [81:0] job_arrival,
  input logic [5:0] job_arrival_position,
  input logic job_arrival_released,
  input logic job_discard,
  input logic [3:0] job_discard_status,
  output logic idle,
  output logic pending,

  // Word 1 of the session macro
  output logic pn_read_request,
  output logic pn_write_request,
  input logic pn_grant,
  output logic [SESSION_BITS-1:0] pn_session,
  output logic [63:0] pn_write_data,
  input logic [63:0] pn_read_data,

  // Held-frame records and session keys
  output logic [RECORD_BITS-1:0] record_index,
  input logic [81:0] record_data,
  output logic record_release,
  output logic [SESSION_BITS-1:0] key_index,
  input logic [STATION_BITS-1:0] key_station,
  input logic key_direction,
  input logic [3:0] key_tid,
  input logic key_latest_generation,

  // Session free at the end of a timeout walk
  output logic free,
  output logic [SESSION_BITS-1:0] free_session,

  // Release records
  output logic release_valid,
  input logic release_taken,
  output release_t released
);

  localparam logic [1:0] KIND_TIMEOUT = 2'd1;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_PN_READ = 3'd1;
  localparam logic [2:0] STATE_PN_DATA = 3'd2;
  localparam logic [2:0] STATE_WALK = 3'd3;
  localparam logic [2:0] STATE_PN_WRITE = 3'd4;

  typedef struct packed {
    logic [SESSION_BITS-1:0] session;
    logic [1:0] kind;
    logic forced;
    logic fresh;
    logic [11:0] start;
    logic [81:0] arrival;
    logic [5:0] arrival_position;
    logic arrival_released;
    logic discard;
    logic [3:0] discard_status;
    logic pn_read;
  } job_t;

  // Two walks in a queue: the active one at the read pointer. The fields
  // load through clock gates, the mask bits clear as frames are picked.
  job_t incoming;
  job_t queued [2];
  logic [63:0] queued_mask [2];
  logic [32*RECORD_BITS-1:0] queued_slots [2];
  job_t active;
  logic [63:0] active_mask;
  logic [32*RECORD_BITS-1:0] active_slots;
  logic read_pointer;
  logic write_pointer;
  logic [1:0] count;
  logic [2:0] state;

  assign incoming.session = job_session;
  assign incoming.kind = job_kind;
  assign incoming.forced = job_forced;
  assign incoming.fresh = job_fresh;
  assign incoming.start = job_start;
  assign incoming.arrival = job_arrival;
  assign incoming.arrival_position = job_arrival_position;
  assign incoming.arrival_released = job_arrival_released;
  assign incoming.discard = job_discard;
  assign incoming.discard_status = job_discard_status;
  assign incoming.pn_read = job_pn_read;

  assign active = queued[read_pointer];
  assign active_mask = queued_mask[read_pointer];
  assign active_slots = queued_slots[read_pointer];

  // Running PN of the walk
  logic [47:0] last_pn;
  logic last_pn_valid;
  logic last_generation;
  logic pn_changed;

  // Pick stage, check stage
  logic check_valid;
  logic check_arrival;
  logic [RECORD_BITS-1:0] check_record;
  logic [11:0] check_sn;
  logic check_discard;
  logic [3:0] check_discard_status;
  logic check_advance;
  logic pick;
  logic [5:0] position;
  logic [4:0] slot;
  logic [RECORD_BITS-1:0] picked;

  assign check_advance = !check_valid || release_taken;

  always_comb begin
    position = '0;
    for (int k = 63; k >= 0; k--) begin
      if (active_mask[k]) begin
        position = 6'(k);
      end
    end
  end

  assign slot = active.start[4:0] + position[4:0];
  assign picked = active_slots[slot * RECORD_BITS +: RECORD_BITS];

  // Picking starts while word 1 arrives; only the check stage needs it.
  // A discard walk picks its one frame while its discard flag is set.
  logic discard_left;

  assign pick = (state == STATE_WALK || state == STATE_PN_DATA) && check_advance && (active_mask != 64'd0 || discard_left);

  // Walk end and the next walk
  logic walk_done;
  logic finish;
  logic needs_write;
  logic [1:0] count_next;

  assign walk_done = state == STATE_WALK && active_mask == 64'd0 && !discard_left && !check_valid;

  // A new session writes word 1 even without a PN, since the macro still
  // holds the previous session's word.
  assign needs_write = (pn_changed || active.fresh) && active.kind != KIND_TIMEOUT;
  assign finish = (walk_done && !needs_write) || (state == STATE_PN_WRITE && pn_grant);
  assign count_next = count + {1'b0, job_valid} - {1'b0, finish};

  function automatic logic [2:0] first_state(input job_t job, input logic [63:0] mask);
    if (job.pn_read) begin
      return STATE_PN_DATA;
    end else if (job.fresh || job.discard || mask == 64'd0) begin
      return STATE_WALK;
    end else begin
      return STATE_PN_READ;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      discard_left <= 1'b0;
    end else begin
      count <= count_next;
      if (job_valid) begin
        write_pointer <= !write_pointer;
      end
      if (finish) begin
        read_pointer <= !read_pointer;
      end

      if (state == STATE_IDLE || finish) begin
        if (finish && count == 2'd2) begin
          state <= first_state(queued[!read_pointer], queued_mask[!read_pointer]);
          discard_left <= queued[!read_pointer].discard;
        end else if (job_valid) begin
          state <= first_state(incoming, job_mask);
          discard_left <= job_discard;
        end else begin
          state <= STATE_IDLE;
          discard_left <= 1'b0;
        end
      end else begin
        if (pick) begin
          discard_left <= 1'b0;
        end
        case (state)
          STATE_PN_READ: begin
            if (pn_grant) begin
              state <= STATE_PN_DATA;
            end
          end
          STATE_PN_DATA: begin
            state <= STATE_WALK;
          end
          STATE_WALK: begin
            if (walk_done) begin
              state <= STATE_PN_WRITE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Walk queue entries
  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic load;
    logic entry_clk;

    assign load = job_write && write_pointer == 1'(q);

    rra_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    job_t fields;
    logic [32*RECORD_BITS-1:0] slots;

    always_ff @(posedge entry_clk) begin
      fields <= incoming;
      slots <= job_slots;
    end

    assign queued[q] = fields;
    assign queued_slots[q] = slots;

    always_ff @(posedge clk) begin
      if (load) begin
        queued_mask[q] <= job_mask;
      end else if (pick && read_pointer == 1'(q)) begin
        queued_mask[q][position] <= 1'b0;
      end
    end
  end

  // Running PN
  // The transmitter restarts its PN with a new key. A frame of another key
  // generation than the last PN restarts the check when its generation is
  // that of the session's latest arrival, and is a replay when it is not,
  // since a later key has then replaced the one it was decrypted with.
  logic [81:0] check_data;
  logic [47:0] check_pn;
  logic [3:0] check_status;
  logic check_generation;
  logic check_replay;
  logic check_pass;

  assign check_data = check_arrival ? active.arrival : record_data;
  assign check_pn = check_data[79:32];
  assign check_status = check_data[80] ? STATUS_CLEAR : STATUS_DECRYPTED;
  assign check_generation = check_data[81];
  assign check_replay = !check_discard && check_status == STATUS_DECRYPTED && last_pn_valid &&
                        (check_generation == last_generation ? check_pn <= last_pn
                                                             : check_generation != key_latest_generation);
  assign check_pass = check_valid && release_taken && !check_discard && !check_replay && check_status == STATUS_DECRYPTED;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pn_valid <= 1'b0;
      pn_changed <= 1'b0;
    end else begin
      if (state == STATE_IDLE || finish) begin
        last_pn_valid <= 1'b0;
        pn_changed <= 1'b0;
      end else if (state == STATE_PN_DATA) begin
        last_pn_valid <= pn_read_data[48];
      end else if (check_pass) begin
        last_pn_valid <= 1'b1;
        pn_changed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PN_DATA) begin
      last_pn <= pn_read_data[47:0];
      last_generation <= pn_read_data[49];
    end else if (check_pass) begin
      last_pn <= check_pn;
      last_generation <= check_generation;
    end
  end

  // Pick stage to check stage
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else if (check_advance) begin
      check_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (check_advance && pick) begin
      check_arrival <= discard_left || (active.arrival_released && position == active.arrival_position);
      check_record <= picked;
      check_sn <= active.start + 12'(position);
      check_discard <= discard_left;
      check_discard_status <= active.discard_status;
    end
  end

  // Release record
  logic [7:0] record_head;
  logic [7:0] record_tail;
  logic [13:0] record_body_len;
  logic record_amsdu;
  logic record_reassembled;

  assign record_index = check_record;
  assign record_head = check_data[7:0];
  assign record_tail = check_data[15:8];
  assign record_body_len = check_data[29:16];
  assign record_amsdu = check_data[30];
  assign record_reassembled = check_data[31];

  assign key_index = active.session;
  assign release_valid = check_valid;
  assign record_release = check_valid && release_taken && !check_arrival;

  always_comb begin
    released = '0;
    released.stored.frame.status = check_discard ? check_discard_status : (check_replay ? STATUS_REPLAY : check_status);
    released.stored.frame.pn = check_pn;
    released.stored.frame.body_len = record_body_len;
    released.stored.frame.amsdu = record_amsdu;
    released.stored.frame.sn = check_sn;
    released.stored.frame.qos = 1'b1;
    released.stored.frame.tid = key_tid;
    released.stored.frame.direction = key_direction;
    released.stored.frame.station_valid = 1'b1;
    released.stored.frame.station = key_station;
    released.stored.head = record_head;
    released.stored.tail = record_tail;
    released.discard = check_discard || check_replay;
    released.reordered = 1'b1;
    released.forced = active.forced;
    released.flushed = active.kind == KIND_TIMEOUT;
    released.reassembled = record_reassembled;
  end

  // Word 1
  assign pn_read_request = state == STATE_PN_READ;
  assign pn_write_request = state == STATE_PN_WRITE;
  assign pn_session = active.session;
  assign pn_write_data = {14'd0, last_generation, last_pn_valid, last_pn};

  assign free = finish && active.kind == KIND_TIMEOUT;
  assign free_session = active.session;

  assign idle = count == 2'd0;
  assign pending = count == 2'd2;

endmodule
