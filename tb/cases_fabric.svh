// fabric register cases
task automatic run_faults_fabric();
  directed_setup();
  run_cases_rtt();
  drain(20000);
  check_byte_sums();
  check_counters();
endtask
