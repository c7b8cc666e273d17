// Fault injection for the memory models: the bench fills these queues, the models read them
package llc_mem_fault_pkg;

  // flip: XORed into the stored word once, so it persists until the word is written
  // stuck: XORed into every read of the word, writes do not clear it
  typedef struct {
    string       inst;
    int unsigned addr;
    logic [127:0] mask;
  } mem_fault_t;

  mem_fault_t flips[$];
  mem_fault_t stucks[$];

  function automatic void inject_flip(string inst, int unsigned addr, logic [127:0] mask);
    mem_fault_t f;
    f.inst = inst;
    f.addr = addr;
    f.mask = mask;
    flips.push_back(f);
  endfunction

  function automatic void inject_stuck(string inst, int unsigned addr, logic [127:0] mask);
    mem_fault_t f;
    f.inst = inst;
    f.addr = addr;
    f.mask = mask;
    stucks.push_back(f);
  endfunction

  function automatic void clear_stuck();
    stucks.delete();
  endfunction

  // Netlists may keep the hierarchy as escaped names or with '/' separators, so both
  // sides are compared with '.' separators and without escapes.
  function automatic string normalize(string path);
    string out;
    out = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") out = {out, "."};
      else if (path[i] != "\\" && path[i] != " ") out = {out, string'(path[i])};
    end
    return out;
  endfunction

  // split a normalized path at its dots
  function automatic void split_path(string path, ref string parts[$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        parts.push_back(path.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // True when the last scopes of path match the scopes of the given suffix,
  // one for one. A gate-level flow may put a prefix on a flattened instance
  // name (u_u_data_array for u_data_array), so a path scope also matches when
  // it ends with the suffix's scope after an underscore.
  function automatic bit path_matches(string path, string suffix);
    string p[$];
    string s[$];
    int    offset;
    split_path(path, p);
    split_path(normalize(suffix), s);
    if (s.size() > p.size()) return 1'b0;
    offset = p.size() - s.size();
    for (int i = 0; i < s.size(); i++) begin
      string scope;
      scope = p[offset + i];
      if (scope != s[i]) begin
        if (scope.len() <= s[i].len() + 1) return 1'b0;
        if (scope.substr(scope.len() - s[i].len(), scope.len() - 1) != s[i]) return 1'b0;
        if (scope[scope.len() - s[i].len() - 1] != "_") return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
