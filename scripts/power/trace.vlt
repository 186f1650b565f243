`verilator_config
// Trace the design alone
// The bench's own level stays out of the trace by scope, because Verilator faults on tracing the bench's tasks,
// and switching the bench's file off by name would also drop every design module inlined into it.
tracing_off -file "*/scripts/power/*"
tracing_off -scope "rmu_tb" -levels 1
