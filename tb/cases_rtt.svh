// RTT register and turnaround cases

// RTT registers of a connection number at or above CONNECTIONS, with connection 0 sampled
task automatic rtt_select_outside();
  logic [11:0] fields[5] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h044};
  string names[5] = '{"SMOOTHED_RTT", "RTT_VARIANCE", "MIN_RTT", "LATEST_RTT", "RTT_VALID"};
  int selects[$];

  send_records(0, 2, 1);
  wait_units(4);
  ack_span(0, builder_next[0] - 2, builder_next[0] - 1, 0);
  settle(20);
  if (!model.rtt[0].valid)
    fail("bench: conn 0 has no RTT sample");
  check_rtt(0);

  selects = '{connections, connections + 1, 63};
  foreach (selects[i]) begin
    if (selects[i] > 63)
      continue;
    reg_write(12'h030, 32'(selects[i]));
    reg_expect(12'h030, 32'(selects[i]), "RTT_SELECT");
    for (int f = 0; f < 5; f++)
      reg_expect(fields[f], 32'd0, $sformatf("%s of conn %0d", names[f], selects[i]));
  end
endtask

task automatic run_cases_rtt();
  rtt_select_outside();
endtask
