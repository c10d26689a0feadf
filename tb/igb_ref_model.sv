// ============================================================================
// igb_ref_model.sv
// Frame generator, expected egress and scoreboard
// ============================================================================

`timescale 1ns/1ps

package igb_ref_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          HEADER_BYTES    = 64;
  localparam int          CELL_BYTES      = 32;
  localparam logic [15:0] CONFIG_TYPE     = 16'h88B5;
  localparam logic [31:0] ID_VALUE        = 32'h49474201;
  localparam int          CREDIT_POOL_RST = 32;
  localparam logic [8:0]  CLASS_MAP_RST   = 9'h0F0;

  // top registers, target 4
  localparam int REG_ID          = 0;
  localparam int REG_THRESHOLD_0 = 1;
  localparam int REG_THRESHOLD_1 = 2;
  localparam int REG_CREDIT_POOL = 3;
  localparam int REG_ADMITTED    = 4;
  localparam int REG_DISCARDED   = 5;
  localparam int REG_NO_ROOM     = 6;
  localparam int REG_TOP_TRIMS   = 7;

  // partition registers, targets 0 to 3
  localparam int REG_CLASS_MAP   = 0;
  localparam int REG_FRAMES      = 1;
  localparam int REG_BYTES       = 2;
  localparam int REG_FCS_ERRORS  = 3;
  localparam int REG_MAC_ERRORS  = 4;
  localparam int REG_RUNTS       = 5;
  localparam int REG_TRIMS       = 6;
  localparam int REG_RX_DROPS    = 7;

  localparam int TARGET_TOP      = 4;

  localparam int KIND_BODY       = 0;
  localparam int KIND_HEADER     = 1;
  localparam int KIND_CONFIG     = 2;

  typedef enum int {
    FRAME_GOOD,
    FRAME_FCS,
    FRAME_MAC_ERROR,
    FRAME_CUT,
    FRAME_RUNT,
    FRAME_CONFIG
  } frame_kind_t;

  typedef enum int {
    STATE_PENDING,
    STATE_SEEN,
    STATE_SKIPPED
  } frame_state_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A bench-owned generator keeps both simulators on one sequence.
  class igb_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction
  endclass

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  class igb_crc;
    static function logic [31:0] compute(byte unsigned data[], int count);
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < count; i++) begin
        crc ^= {24'h0, data[i]};
        for (int b = 0; b < 8; b++) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        end
      end
      return ~crc;
    endfunction
  endclass

  // ==========================================================================
  // Frame
  // ==========================================================================

  class igb_frame;
    int unsigned  id;
    int           port;
    int           length;
    byte unsigned data[];
    frame_kind_t  kind;
    bit           mac_error;
    int           cut_after_beats;
    bit           vlan;
    int           pcp;
    bit           is_config;
    int           queue_new;
    int           queue_old;
    bit           expect_out;
    bit           may_drop;
    bit           count_optional;
    bit           uncounted;
    bit           forbidden;
    int           epoch;
    frame_state_t state;
    bit           trimmed;
    int           removed_mask;
    int           body_gap_max;
    logic [31:0]  header_crc;

    function new();
      id              = 0;
      port            = 0;
      length          = 0;
      kind            = FRAME_GOOD;
      mac_error       = 0;
      cut_after_beats = -1;
      vlan            = 0;
      pcp             = 0;
      is_config       = 0;
      queue_new       = 0;
      queue_old       = 0;
      expect_out      = 0;
      may_drop        = 0;
      count_optional  = 0;
      uncounted       = 0;
      forbidden       = 0;
      epoch           = 0;
      state           = STATE_PENDING;
      trimmed         = 0;
      removed_mask    = 0;
      body_gap_max    = -1;
      header_crc      = 0;
    endfunction

    // beats on the MAC bus, fewer for a cut frame
    function int beats();
      int full;
      full = (length + CELL_BYTES - 1) / CELL_BYTES;
      if (cut_after_beats >= 0 && cut_after_beats < full) return cut_after_beats;
      return full;
    endfunction

    function int body_cells();
      if (length <= HEADER_BYTES) return 0;
      return (length - HEADER_BYTES + CELL_BYTES - 1) / CELL_BYTES;
    endfunction

    function int last_cell_bytes();
      int rest;
      rest = (length - HEADER_BYTES) % CELL_BYTES;
      return (rest == 0) ? CELL_BYTES : rest;
    endfunction

    function logic [255:0] beat_data(int index);
      logic [255:0] word;
      word = '0;
      for (int k = 0; k < CELL_BYTES; k++) begin
        if (index * CELL_BYTES + k < length) word[8*k +: 8] = data[index * CELL_BYTES + k];
      end
      return word;
    endfunction

    function int beat_bytes(int index);
      int rest;
      rest = length - index * CELL_BYTES;
      return (rest >= CELL_BYTES) ? CELL_BYTES : rest;
    endfunction

    function logic [511:0] header_word();
      logic [511:0] word;
      for (int k = 0; k < HEADER_BYTES; k++) word[8*k +: 8] = data[k];
      return word;
    endfunction

    function logic [255:0] cell_word(int cell_index);
      logic [255:0] word;
      int base;
      word = '0;
      base = HEADER_BYTES + cell_index * CELL_BYTES;
      for (int k = 0; k < CELL_BYTES; k++) begin
        if (base + k < length) word[8*k +: 8] = data[base + k];
      end
      return word;
    endfunction

    function string describe();
      return $sformatf("frame %0d (port %0d, %0d bytes, %s)", id, port, length, kind.name());
    endfunction
  endclass

  // ==========================================================================
  // Frame classification
  // ==========================================================================

  function automatic bit frame_tagged(igb_frame frame);
    return frame.length >= 14 && frame.data[12] == 8'h81 && frame.data[13] == 8'h00;
  endfunction

  function automatic int frame_class(igb_frame frame, logic [8:0] class_map);
    if (frame_tagged(frame)) return int'(class_map[frame.data[14][7:5]]);
    return int'(class_map[8]);
  endfunction

  function automatic bit frame_is_config(igb_frame frame);
    if (frame.length < 18) return 0;
    if (frame_tagged(frame)) return {frame.data[16], frame.data[17]} == CONFIG_TYPE;
    return {frame.data[12], frame.data[13]} == CONFIG_TYPE;
  endfunction

  // ==========================================================================
  // Frame generator
  // ==========================================================================

  class igb_generator;

    // The source address carries the frame's identity: 02, port, id (32 bits).
    static function void fill_frame(igb_frame frame, igb_random random, int length,
                                    bit vlan, int pcp, logic [15:0] ethertype,
                                    bit bad_fcs);
      int offset;
      logic [31:0] fcs;
      frame.length = length;
      frame.vlan   = vlan;
      frame.pcp    = pcp;
      frame.data   = new[length];
      for (int k = 0; k < length; k++) frame.data[k] = byte'(random.next());

      frame.data[0] = 8'h06;
      frame.data[1] = 8'h1A;
      frame.data[2] = 8'h4B;
      frame.data[3] = 8'h00;
      frame.data[4] = 8'h10;
      frame.data[5] = 8'h20;
      frame.data[6] = 8'h02;
      frame.data[7] = byte'(frame.port);
      frame.data[8]  = frame.id[31:24];
      frame.data[9]  = frame.id[23:16];
      frame.data[10] = frame.id[15:8];
      frame.data[11] = frame.id[7:0];

      offset = 12;
      if (vlan && length >= 16) begin
        frame.data[12] = 8'h81;
        frame.data[13] = 8'h00;
        frame.data[14] = {pcp[2:0], 1'b0, 4'h1};
        frame.data[15] = frame.id[7:0];
        offset = 16;
      end
      if (length >= offset + 2) begin
        frame.data[offset]     = ethertype[15:8];
        frame.data[offset + 1] = ethertype[7:0];
      end

      if (length >= 4) begin
        fcs = igb_crc::compute(frame.data, length - 4);
        if (bad_fcs) fcs ^= 32'h0000_0100 << (random.next() % 24);
        frame.data[length - 4] = fcs[7:0];
        frame.data[length - 3] = fcs[15:8];
        frame.data[length - 2] = fcs[23:16];
        frame.data[length - 1] = fcs[31:24];
      end
      if (length >= HEADER_BYTES) frame.header_crc = igb_crc::compute(frame.data, HEADER_BYTES);
    endfunction

    // Configuration request: operation, target, address, tag, data.
    static function void fill_config(igb_frame frame, igb_random random, int operation,
                                     int target, int address, int tag,
                                     logic [31:0] write_data, bit vlan, bit bad_fcs);
      int offset;
      logic [31:0] fcs;
      fill_frame(frame, random, HEADER_BYTES, vlan, 0, CONFIG_TYPE, 0);
      offset = vlan ? 18 : 14;
      frame.data[offset]     = byte'(operation);
      frame.data[offset + 1] = byte'(target);
      frame.data[offset + 2] = byte'(address);
      frame.data[offset + 3] = byte'(tag);
      frame.data[offset + 4] = write_data[31:24];
      frame.data[offset + 5] = write_data[23:16];
      frame.data[offset + 6] = write_data[15:8];
      frame.data[offset + 7] = write_data[7:0];
      fcs = igb_crc::compute(frame.data, frame.length - 4);
      if (bad_fcs) fcs = ~fcs;
      frame.data[frame.length - 4] = fcs[7:0];
      frame.data[frame.length - 3] = fcs[15:8];
      frame.data[frame.length - 2] = fcs[23:16];
      frame.data[frame.length - 1] = fcs[31:24];
      frame.header_crc = igb_crc::compute(frame.data, HEADER_BYTES);
    endfunction
  endclass

  // ==========================================================================
  // MAC beat stream
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic         error;
    logic [31:0]  frame_id;
    logic [15:0]  beat;
  } mac_beat_t;

  // Fields that the MAC may leave undefined carry random values: every field
  // of an idle beat, the bytes past the count of an EOP beat, and the byte
  // count of other beats.
  class igb_mac_stream;
    mac_beat_t beats [$];
    igb_frame  frames [$];
    igb_random random;

    function new(int unsigned seed);
      random = new(seed);
    endfunction

    function logic [255:0] junk_word();
      logic [255:0] word;
      for (int k = 0; k < 8; k++) word[32*k +: 32] = random.next();
      return word;
    endfunction

    function int size();
      return beats.size();
    endfunction

    function void flush();
      beats.delete();
      frames.delete();
    endfunction

    function void push_idle(int cycles);
      for (int i = 0; i < cycles; i++) begin
        mac_beat_t beat;
        logic [31:0] bits;
        bits       = random.next();
        beat       = '0;
        beat.data  = junk_word();
        beat.sop   = bits[0];
        beat.eop   = bits[1];
        beat.bytes = bits[7:2];
        beat.error = bits[8];
        beats.push_back(beat);
      end
    endfunction

    function void push_beat(mac_beat_t beat);
      beats.push_back(beat);
    endfunction

    // A cut frame leaves its last beat without EOP, so the next SOP cuts it.
    function void push_frame(igb_frame frame, int idle_after);
      int count;
      bit cut;
      count = frame.beats();
      cut   = frame.cut_after_beats >= 0 && frame.cut_after_beats < (frame.length + CELL_BYTES - 1) / CELL_BYTES;
      frames.push_back(frame);
      for (int i = 0; i < count; i++) begin
        mac_beat_t beat;
        beat          = '0;
        beat.valid    = 1'b1;
        beat.data     = frame.beat_data(i);
        beat.sop      = (i == 0);
        beat.eop      = (i == count - 1) && !cut;
        beat.bytes    = beat.eop ? 6'(frame.beat_bytes(i)) : 6'(random.next());
        if (beat.eop) begin
          logic [255:0] junk;
          junk = junk_word();
          for (int k = frame.beat_bytes(i); k < CELL_BYTES; k++) beat.data[8*k +: 8] = junk[8*k +: 8];
        end
        beat.error    = beat.eop && frame.mac_error;
        beat.frame_id = frame.id;
        beat.beat     = 16'(i);
        beats.push_back(beat);
      end
      push_idle(idle_after);
    endfunction

    // The next beat, and the frame that starts with it
    function mac_beat_t pop(output igb_frame started);
      mac_beat_t beat;
      beat    = '0;
      started = null;
      if (beats.size() > 0) beat = beats.pop_front();
      if (beat.valid && beat.sop) started = frames.pop_front();
      return beat;
    endfunction

    function igb_frame last_frame();
      return frames[frames.size() - 1];
    endfunction

    function void error_on_last_eop();
      for (int i = beats.size() - 1; i >= 0; i--) begin
        if (beats[i].valid && beats[i].eop) begin
          beats[i].error = 1'b1;
          return;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Per-port tallies for counter reconciliation
  // ==========================================================================

  class igb_port_tally;
    int offered;
    int offered_optional;
    int good;
    int runts;
    int fcs_errors;
    int mac_errors;
    int cuts;
    int configs;
    longint bytes_full;
    longint bytes_seen;
    int forwarded;
    int trimmed;
    int optional_runts;
    longint bytes_optional;

    function new();
      clear();
    endfunction

    function void clear();
      offered          = 0;
      offered_optional = 0;
      good             = 0;
      runts            = 0;
      fcs_errors       = 0;
      mac_errors       = 0;
      cuts             = 0;
      configs          = 0;
      bytes_full       = 0;
      bytes_seen       = 0;
      forwarded        = 0;
      trimmed          = 0;
      optional_runts   = 0;
      bytes_optional   = 0;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class igb_scoreboard;
    igb_frame      frames[int unsigned];
    int unsigned   queue_list[8][$];
    int            queue_pos[8];
    int unsigned   body_frame[8];
    int            body_cell[8];
    bit            in_body[8];
    igb_port_tally tally[4];
    int            epoch;
    bit            allow_trim;
    bit            queue_last_trimmed[8];
    int            trim_then_full[8];
    longint        egress_bytes;
    int            headers_seen;
    int            bodies_seen;
    int            trims_seen;
    int            trims_by_queue[8];
    int            drops_seen;
    longint        now;
    longint        header_cycle[8];
    longint        first_body_gap[8];

    function new();
      for (int p = 0; p < 4; p++) tally[p] = new();
      for (int q = 0; q < 8; q++) begin
        queue_pos[q]          = 0;
        body_frame[q]         = 0;
        body_cell[q]          = 0;
        in_body[q]            = 0;
        queue_last_trimmed[q] = 0;
        trim_then_full[q]     = 0;
        header_cycle[q]       = 0;
        first_body_gap[q]     = 0;
        trims_by_queue[q]     = 0;
      end
      now          = 0;
      epoch        = 0;
      allow_trim   = 1;
      egress_bytes = 0;
      headers_seen = 0;
      bodies_seen  = 0;
      trims_seen   = 0;
      drops_seen   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Registration
    // ------------------------------------------------------------------------

    // The queue comes from the class map in force. A frame sent near a map
    // change is given both queues and may appear in either.
    function void add(igb_frame frame, logic [8:0] map_new, logic [8:0] map_old);
      igb_port_tally t;
      frame.epoch      = epoch;
      frame.is_config  = frame_is_config(frame);
      frame.queue_new  = 2 * frame.port + frame_class(frame, map_new);
      frame.queue_old  = 2 * frame.port + frame_class(frame, map_old);
      frame.expect_out = (frame.kind == FRAME_GOOD) && !frame.is_config && !frame.forbidden;
      frames[frame.id] = frame;
      if (frame.expect_out) begin
        queue_list[frame.queue_new].push_back(frame.id);
        if (frame.queue_old != frame.queue_new) queue_list[frame.queue_old].push_back(frame.id);
      end

      // A frame that the MAC side does not see, because its copy of the core
      // reset is still asserted, is in no counter.
      if (frame.uncounted) return;

      t = tally[frame.port];
      if (frame.count_optional) begin
        t.offered_optional++;
        if (frame.kind == FRAME_RUNT) t.optional_runts++;
        else t.bytes_optional += frame.length;
        return;
      end
      t.offered++;
      case (frame.kind)
        FRAME_RUNT:      t.runts++;
        FRAME_FCS:       t.fcs_errors++;
        FRAME_MAC_ERROR: t.mac_errors++;
        FRAME_CUT:       t.cuts++;
        default: ;
      endcase
      if (frame.is_config) t.configs++;
      if (frame.kind == FRAME_GOOD && !frame.is_config) t.good++;
      if (frame.kind != FRAME_RUNT) t.bytes_full += frame.length;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Core reset: nothing received before it may appear, and counters restart.
    function void core_reset();
      foreach (frames[id]) begin
        if (frames[id].state == STATE_PENDING && frames[id].expect_out) begin
          frames[id].expect_out = 0;
          frames[id].state      = STATE_SKIPPED;
          drops_seen++;
        end
      end
      for (int q = 0; q < 8; q++) begin
        in_body[q]   = 0;
        queue_pos[q] = queue_list[q].size();
      end
      for (int p = 0; p < 4; p++) tally[p].clear();
      epoch++;
    endfunction

    // MAC side reset: frames of the port still in flight may be lost.
    function void rx_reset(int port, int unsigned cut_id, bit has_cut);
      foreach (frames[id]) begin
        if (frames[id].port == port && frames[id].state == STATE_PENDING) frames[id].may_drop = 1;
      end
      if (has_cut && frames.exists(cut_id)) frames[cut_id].expect_out = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Flits
    // ------------------------------------------------------------------------

    function string header_flit(int queue, logic [511:0] data, logic [63:0] info);
      int unsigned id;
      igb_frame frame;
      int length;
      bit trim;
      bit body;
      int pos;
      string problem;

      if (in_body[queue]) begin
        return $sformatf("queue %0d: header before the last body flit of frame %0d", queue, body_frame[queue]);
      end
      if (data[55:48] != 8'h02) return $sformatf("queue %0d: header of no known frame (source bytes %h)", queue, data[95:48]);
      id = {data[71:64], data[79:72], data[87:80], data[95:88]};
      if (!frames.exists(id)) return $sformatf("queue %0d: header of unknown frame id %0d", queue, id);
      frame = frames[id];
      if (frame.state == STATE_SEEN) return $sformatf("queue %0d: %s sent twice", queue, frame.describe());
      if (!frame.expect_out) return $sformatf("queue %0d: %s must never appear", queue, frame.describe());
      if (frame.state == STATE_SKIPPED) return $sformatf("queue %0d: %s out of order", queue, frame.describe());
      if (queue != frame.queue_new && queue != frame.queue_old) begin
        return $sformatf("%s on queue %0d, expected queue %0d", frame.describe(), queue, frame.queue_new);
      end

      // earlier frames of this queue are lost or moved
      pos = queue_pos[queue];
      while (pos < queue_list[queue].size() && queue_list[queue][pos] != id) begin
        igb_frame earlier;
        earlier = frames[queue_list[queue][pos]];
        if (earlier.state == STATE_PENDING && earlier.expect_out) begin
          if (earlier.queue_new != earlier.queue_old && !earlier.removed_mask[queue]) begin
            earlier.removed_mask[queue] = 1;
            if (earlier.removed_mask[earlier.queue_new] && earlier.removed_mask[earlier.queue_old]) begin
              if (!earlier.may_drop) return $sformatf("queue %0d: %s lost, %s came after it", queue, earlier.describe(), frame.describe());
              earlier.state = STATE_SKIPPED;
              drops_seen++;
            end
          end else begin
            if (!earlier.may_drop) return $sformatf("queue %0d: %s lost or late, %s came first", queue, earlier.describe(), frame.describe());
            earlier.state = STATE_SKIPPED;
            drops_seen++;
          end
        end
        pos++;
      end
      if (pos >= queue_list[queue].size()) return $sformatf("queue %0d: %s out of order", queue, frame.describe());
      queue_pos[queue] = pos + 1;

      // header fields
      length = int'(info[13:0]);
      trim   = info[14];
      body   = info[15];
      if (data !== frame.header_word()) problem = "header bytes differ";
      else if (length != frame.length) problem = $sformatf("length %0d, expected %0d", length, frame.length);
      else if (info[22:16] != 7'd64) problem = $sformatf("header byte count %0d, expected 64", info[22:16]);
      else if (info[31:23] != '0) problem = $sformatf("info bits 31:23 are %h, expected zero", info[31:23]);
      else if (info[63:32] != frame.header_crc) problem = $sformatf("header CRC %h, expected %h", info[63:32], frame.header_crc);
      else if (trim && !allow_trim) problem = "trimmed where no trim may occur";
      else if (body != (!trim && frame.body_cells() > 0)) problem = $sformatf("body flag %0d with trim %0d", body, trim);
      if (problem != "") return $sformatf("queue %0d: %s: %s", queue, frame.describe(), problem);

      frame.state      = STATE_SEEN;
      frame.trimmed    = trim;
      headers_seen++;
      egress_bytes += HEADER_BYTES;
      if (trim) begin
        trims_seen++;
        trims_by_queue[queue]++;
      end
      if (frame.epoch == epoch && !frame.count_optional) begin
        tally[frame.port].bytes_seen += frame.length;
        if (trim) tally[frame.port].trimmed++;
        else tally[frame.port].forwarded++;
      end
      if (queue_last_trimmed[queue] && !trim) trim_then_full[queue]++;
      queue_last_trimmed[queue] = trim;
      if (body) begin
        in_body[queue]      = 1;
        body_frame[queue]   = id;
        body_cell[queue]    = 0;
        header_cycle[queue] = now;
      end
      return "";
    endfunction

    function string body_flit(int queue, logic [511:0] data, logic [63:0] info);
      igb_frame frame;
      int cells;
      int first;
      int last_index;
      bit last;
      int bytes;
      int expected_bytes;

      if (!in_body[queue]) return $sformatf("queue %0d: body flit with no header before it", queue);
      frame      = frames[body_frame[queue]];
      cells      = info[1] ? 2 : 1;
      first      = body_cell[queue];
      last_index = first + cells - 1;
      last       = info[0];
      bytes      = int'(info[7:2]);
      if (info[63:8] != '0) begin
        return $sformatf("queue %0d: %s: body info bits 63:8 are %h, expected zero", queue, frame.describe(), info[63:8]);
      end
      if (last_index >= frame.body_cells()) begin
        return $sformatf("queue %0d: %s: flit holds cells %0d to %0d of %0d", queue, frame.describe(), first, last_index, frame.body_cells());
      end
      if (data[255:0] !== frame.cell_word(first)) begin
        return $sformatf("queue %0d: %s: cell %0d differs", queue, frame.describe(), first);
      end
      if (cells == 2 && data[511:256] !== frame.cell_word(first + 1)) begin
        return $sformatf("queue %0d: %s: cell %0d differs", queue, frame.describe(), first + 1);
      end
      if (cells == 1 && data[511:256] !== '0) begin
        return $sformatf("queue %0d: %s: unused half of a one-cell flit not zero", queue, frame.describe());
      end
      if (last != (last_index == frame.body_cells() - 1)) begin
        return $sformatf("queue %0d: %s: last flag %0d at cell %0d of %0d", queue, frame.describe(), last, last_index, frame.body_cells());
      end
      expected_bytes = last ? frame.last_cell_bytes() : CELL_BYTES;
      if (bytes != expected_bytes) begin
        return $sformatf("queue %0d: %s: last cell byte count %0d, expected %0d", queue, frame.describe(), bytes, expected_bytes);
      end

      if (first == 0) begin
        first_body_gap[queue] = now - header_cycle[queue];
        if (frame.body_gap_max >= 0 && first_body_gap[queue] > frame.body_gap_max) begin
          return $sformatf("queue %0d: %s: first body flit %0d cycles after its header, at most %0d allowed",
                           queue, frame.describe(), first_body_gap[queue], frame.body_gap_max);
        end
      end
      body_cell[queue] = last_index + 1;
      bodies_seen++;
      egress_bytes += (cells - 1) * CELL_BYTES + expected_bytes;
      if (last) in_body[queue] = 0;
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function string final_check();
      for (int q = 0; q < 8; q++) begin
        if (in_body[q]) return $sformatf("queue %0d: body of frame %0d never finished", q, body_frame[q]);
      end
      foreach (frames[id]) begin
        igb_frame frame;
        frame = frames[id];
        if (frame.state == STATE_PENDING && frame.expect_out) begin
          if (!frame.may_drop) return $sformatf("%s never appeared", frame.describe());
          frame.state = STATE_SKIPPED;
          drops_seen++;
        end
      end
      return "";
    endfunction

    function int pending_required();
      int count;
      count = 0;
      foreach (frames[id]) begin
        if (frames[id].state == STATE_PENDING && frames[id].expect_out && !frames[id].may_drop) count++;
      end
      return count;
    endfunction

    function int trim_transitions();
      int count;
      count = 0;
      for (int q = 0; q < 8; q++) count += trim_then_full[q];
      return count;
    endfunction

    // Frames of the port since the last core reset that a full rx FIFO may
    // have cut. An SOP needs 8 free entries, so only a frame of more than 8
    // beats can meet a full FIFO, and only one that may be lost is counted.
    // A good frame must also have failed to appear.
    function int fill_cut_candidates(int port, frame_kind_t kind);
      int count;
      count = 0;
      foreach (frames[id]) begin
        igb_frame frame;
        frame = frames[id];
        if (frame.port != port || frame.kind != kind || frame.epoch != epoch) continue;
        if (frame.count_optional || !frame.may_drop || frame.length <= 8 * CELL_BYTES) continue;
        if (kind == FRAME_GOOD && (frame.is_config || frame.state == STATE_SEEN)) continue;
        count++;
      end
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Expected counters
  // ==========================================================================

  // Counter values read back after traffic has drained. Where the
  // specification leaves a count open (the request frame that reads the
  // counter, a configuration frame's descriptor, a trimmed error frame,
  // a frame dropped in the acceptance window after a reset) a range is given.
  class igb_counter_model;
    longint low;
    longint high;

    function void set(longint low_value, longint high_value);
      low  = low_value;
      high = high_value;
    endfunction

    function string check(string name, longint value);
      if (value < low || value > high) begin
        if (low == high) return $sformatf("%s reads %0d, expected %0d", name, value, low);
        return $sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high);
      end
      return "";
    endfunction
  endclass

endpackage
