// ============================================================================
// igb_gating_pkg.sv
// Shared state and log comparison of the lockstep check
// ============================================================================

`timescale 1ns/1ps

package igb_gating_pkg;

  // ==========================================================================
  // Bench state seen by the bound monitors
  // ==========================================================================

  // Side 0 is release 1.0 (instance u_old), side 1 the working tree (u_new).
  localparam int OLD = 0;
  localparam int NEW = 1;

  logic   core_clk   = 1'b0;
  logic   scan_en;
  bit     armed      = 1'b0;
  bit     dump_now   = 1'b0;
  longint core_cycle = 0;
  int     failures   = 0;

  function automatic string side_name(int side);
    return side == OLD ? "1.0" : "1.1";
  endfunction

  function automatic string now();
    return $sformatf("core cycle %0d, %0.3f ns", core_cycle, $realtime);
  endfunction

  // The first failure ends the run.
  function automatic void fail(string reason);
    failures++;
    $display("GATING FAIL at %s: %s", now(), reason);
    $error("%s", reason);
    $finish;
  endfunction

  // ==========================================================================
  // Paths
  // ==========================================================================

  // A monitor's key is its path with the bench and copy names taken off, so
  // that the two copies of one macro share it.
  function automatic void split_path(string path, output int side, output string key);
    side = -1;
    key  = path;
    for (int i = 0; i + 6 <= path.len(); i++) begin
      string word;
      word = path.substr(i, i + 5);
      if (word == "u_old." || word == "u_new.") begin
        side = word == "u_old." ? OLD : NEW;
        key  = path.substr(i + 6, path.len() - 1);
        break;
      end
    end
    if (side < 0) fail($sformatf("monitor outside both copies: %s", path));
  endfunction

  // ==========================================================================
  // Macro register
  // ==========================================================================

  typedef struct {
    string  kind;
    int     present [2];
    longint writes  [2];
    longint reads   [2];
  } macro_t;

  macro_t macros [string];

  function automatic void register_macro(string kind, int side, string key);
    if (!macros.exists(key)) begin
      macro_t entry;
      entry.kind    = kind;
      entry.present = '{0, 0};
      entry.writes  = '{0, 0};
      entry.reads   = '{0, 0};
      macros[key]   = entry;
    end
    macros[key].present[side]++;
  endfunction

  function automatic void count_access(int side, string key, bit write);
    if (write) macros[key].writes[side]++;
    else macros[key].reads[side]++;
  endfunction

  // ==========================================================================
  // Lockstep comparison
  // ==========================================================================

  // Entries wait under their key until the other side posts its own, and
  // the two are then compared in order.
  string     pending      [string][$];
  int        pending_side [string];
  longint    compared     [string];

  function automatic void post(int side, string key, string entry);
    if (pending.exists(key) && pending[key].size() > 0 && pending_side[key] != side) begin
      string other;
      other = pending[key].pop_front();
      compared[key]++;
      if (other != entry) begin
        fail($sformatf("%s differs\n  %s: %s\n  %s: %s", key, side_name(1 - side), other,
                       side_name(side), entry));
      end
    end else begin
      pending[key].push_back(entry);
      pending_side[key] = side;
    end
  endfunction

  // Entries left over at the end were seen on one side alone.
  function automatic void check_left_over();
    foreach (pending[key]) begin
      if (pending[key].size() > 0) begin
        fail($sformatf("%s: %0d entries of %s alone, first: %s", key, pending[key].size(),
                       side_name(pending_side[key]), pending[key][0]));
      end
    end
  endfunction

endpackage
