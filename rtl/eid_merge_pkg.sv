// Candidate word carried through the merge band.
package eid_merge_pkg;

  typedef struct packed {
    logic                            valid;
    logic [eid_pkg::SUM_ET_BITS-1:0] et;
    logic [eid_pkg::SUM_LL_BITS-1:0] ll;
    logic [3:0]                      eta;
    logic [3:0]                      phi;
  } candidate_t;

endpackage
