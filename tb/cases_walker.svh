// walker cases
task automatic run_faults_walker();
  directed_setup();
  drain(20000);
  check_byte_sums();
  check_counters();
endtask
