// ----------------------------------------------------------------------
// bex_cgate_pkg.sv          Memory clock pin tallies
// ----------------------------------------------------------------------

package bex_cgate_pkg;

  typedef struct {
    string  path;
    string  macro;
    string  pin;
    longint cycles;
    longint settling;
    longint accesses;
    longint edges;
    longint opened;
    longint shut;
    longint unknown;
  } tally_t;

  tally_t tallies [$];

  function automatic int enroll(input string path, input string macro, input string pin);
    tally_t entry;
    entry.path     = path;
    entry.macro    = macro;
    entry.pin      = pin;
    entry.cycles   = 0;
    entry.settling = 0;
    entry.accesses = 0;
    entry.edges    = 0;
    entry.opened   = 0;
    entry.shut     = 0;
    entry.unknown  = 0;
    tallies.push_back(entry);
    return tallies.size() - 1;
  endfunction

endpackage
