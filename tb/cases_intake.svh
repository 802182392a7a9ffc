// record intake cases
task automatic run_cases_intake();
endtask
