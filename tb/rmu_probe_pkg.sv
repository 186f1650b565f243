// Calaisa-RMU bench probe results
// What the probes of tb/rmu_probes.sv see, read by the bench. Without the probes everything stays empty.

package rmu_probe_pkg;

  // regional clock gates
  string  gate_names [$];
  longint gate_cycles [$];
  longint gate_closed [$];
  int     gate_errors = 0;

  function automatic int gate_register(string name);
    gate_names.push_back(name);
    gate_cycles.push_back(0);
    gate_closed.push_back(0);
    return gate_names.size() - 1;
  endfunction

  // slot aborts at the bank cluster
  int     abort_probes = 0;
  int     abort_errors = 0;
  longint aborts_seen = 0;
  longint aborts_beside_results = 0;
  longint match_results = 0;

  // lookups leaving the partitions, by key and fragment index, kept while a run watches them
  int  lookup_probes = 0;
  bit  lookup_watch = 0;
  real lookup_ns [bit [15:0]][$];

  // placed answers at each partition's north edge, as key and fragment index in answer order, kept while a
  // run watches them
  int  answer_probes = 0;
  bit  answer_watch = 0;
  bit [15:0] placed_answers [8][$];

endpackage
