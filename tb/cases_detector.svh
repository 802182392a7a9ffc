// detector cases
task automatic run_faults_detector();
  directed_setup();
  run_cases_intake();
  drain(20000);
  check_byte_sums();
  check_counters();
endtask
