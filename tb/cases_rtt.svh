// RTT register and turnaround cases
task automatic run_cases_rtt();
endtask
