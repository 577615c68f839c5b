// ============================================================================
// weaver_ref_pkg.sv : reference line data and response scoreboard
// ============================================================================

package weaver_ref_pkg;

  localparam int CORES      = 8;
  localparam int TAGS       = 64;
  localparam int LINE_W     = 512;
  localparam int BEAT_W     = 128;
  localparam int FILL_W     = 256;
  localparam int ADDR_W     = 34;
  localparam int LINE_CREDITS  = 4;
  localparam int REQUEST_LIMIT = LINE_CREDITS;

  // ==========================================================================
  // Line contents
  // ==========================================================================

  // Every 32-bit word depends on both the line address and its position, so a
  // wrong line, a swapped beat or a stale copy all show as a mismatch.
  function automatic logic [31:0] line_word(logic [ADDR_W-1:0] addr, int unsigned word);
    logic [63:0] mix;
    mix = {30'd0, addr} ^ (64'(word) << 40) ^ 64'h5747_4331_0000_0000;
    mix = mix * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  function automatic logic [LINE_W-1:0] line_data(logic [ADDR_W-1:0] addr);
    logic [LINE_W-1:0] line;
    for (int word = 0; word < LINE_W / 32; word++)
      line[word*32 +: 32] = line_word(addr, word);
    return line;
  endfunction

  function automatic logic [BEAT_W-1:0] beat_data(logic [ADDR_W-1:0] addr, int unsigned beat);
    logic [LINE_W-1:0] line;
    line = line_data(addr);
    return line[beat*BEAT_W +: BEAT_W];
  endfunction

  function automatic logic [FILL_W-1:0] fill_data(logic [ADDR_W-1:0] addr, int unsigned beat);
    logic [LINE_W-1:0] line;
    line = line_data(addr);
    return line[beat*FILL_W +: FILL_W];
  endfunction

  // ==========================================================================
  // Line address fields
  // ==========================================================================

  function automatic logic [ADDR_W-1:0] make_addr(int unsigned bank, int unsigned set, int unsigned tag);
    return {26'(tag), 6'(set), 2'(bank)};
  endfunction

  function automatic int unsigned addr_bank(logic [ADDR_W-1:0] addr);
    return int'(addr[1:0]);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    int                tag;
    logic [ADDR_W-1:0] addr;
    longint            accepted_at;
  } request_t;

  // Requests outstanding per core. A tag can be outstanding more than once,
  // so a line is matched by its tag and then by its data, which is unique to
  // its address.
  class weaver_ref;

    request_t pending [CORES][$];
    longint   accepted_total;
    longint   answered_total;

    // Requests of each core for which no line credit has come back
    int       unpaid [CORES];

    function new();
      accepted_total = 0;
      answered_total = 0;
      clear();
    endfunction

    function void clear();
      for (int core = 0; core < CORES; core++) begin
        pending[core].delete();
        unpaid[core] = 0;
      end
    endfunction

    function void accept(int core, int tag, logic [ADDR_W-1:0] addr, longint cycle);
      request_t entry;
      entry.tag         = tag;
      entry.addr        = addr;
      entry.accepted_at = cycle;
      pending[core].push_back(entry);
      accepted_total++;
      unpaid[core]++;
    endfunction

    // At most REQUEST_LIMIT at every edge, counting a transfer and a credit
    // at the same edge together
    function void credit_returned(int core);
      unpaid[core]--;
    endfunction

    function bit at_limit(int core);
      return unpaid[core] >= REQUEST_LIMIT;
    endfunction

    function int count(int core);
      return pending[core].size();
    endfunction

    function int count_tag(int core, int tag);
      int total;
      total = 0;
      foreach (pending[core][i])
        if (pending[core][i].tag == tag)
          total++;
      return total;
    endfunction

    // Returns 0 on a match and removes the request. Returns 1 when no
    // request has this tag. Returns 2 when none with this tag has this data,
    // and then removes and returns the oldest with the tag, so that one bad
    // line is reported once.
    function int answer(int core, int tag, logic [LINE_W-1:0] line,
                        output request_t matched);
      int first;
      first   = -1;
      matched = '{tag: -1, addr: '0, accepted_at: -1};
      foreach (pending[core][i])
        if (pending[core][i].tag == tag) begin
          if (first < 0)
            first = i;
          if (line_data(pending[core][i].addr) == line) begin
            matched = pending[core][i];
            pending[core].delete(i);
            answered_total++;
            return 0;
          end
        end
      if (first < 0)
        return 1;
      matched = pending[core][first];
      pending[core].delete(first);
      answered_total++;
      return 2;
    endfunction

    function int waiting_for(logic [ADDR_W-1:0] addr);
      int total;
      total = 0;
      for (int core = 0; core < CORES; core++)
        foreach (pending[core][i])
          if (pending[core][i].addr == addr)
            total++;
      return total;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int core = 0; core < CORES; core++)
        total += pending[core].size();
      return total;
    endfunction

    function longint oldest(output int core_out, output request_t entry_out);
      longint first;
      first    = -1;
      core_out = -1;
      entry_out = '{tag: -1, addr: '0, accepted_at: -1};
      for (int core = 0; core < CORES; core++)
        foreach (pending[core][i])
          if (first < 0 || pending[core][i].accepted_at < first) begin
            first     = pending[core][i].accepted_at;
            core_out  = core;
            entry_out = pending[core][i];
          end
      return first;
    endfunction

  endclass

endpackage
