// Unit bench clocks

package bench_clock_pkg;

  // Take the core clock period from +core_period_ps, 941 ps when it is not given. The
  // clocks toggle on whole picoseconds, so an odd period runs one picosecond short (941 ps
  // runs at 940 ps), and the period returned is the one that runs.
  function automatic int core_period_ps();
    int period = 941;
    void'($value$plusargs("core_period_ps=%d", period));
    return 2 * (period / 2);
  endfunction

endpackage
