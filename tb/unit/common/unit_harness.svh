// Unit testbench harness

  // check tally
  int passed = 0;
  int failed = 0;

  // Count one check and print the line of its outcome. An empty pass line prints nothing.
  function automatic void tally(input bit condition, input string pass_line, input string fail_line);
    if (condition) begin
      passed++;
      if (pass_line != "")
        $display("%s", pass_line);
    end else begin
      failed++;
      $display("%s", fail_line);
    end
  endfunction

  // Count one failure and print its line.
  function automatic void fail_check(input string line);
    tally(1'b0, "", line);
  endfunction

  // check with PASS and FAIL lines
  function automatic void check(input bit condition, input string name);
    tally(condition, {"PASS ", name}, {"FAIL ", name});
  endfunction

  // Give the simulated time in whole nanoseconds. The time unit must be 1 ns or finer.
  function automatic string time_stamp();
    return $sformatf("[%0d ns] ", $time / longint'(1ns));
  endfunction

  // check with time-stamped pass and FAIL lines
  function automatic void check_at(input bit condition, input string name);
    tally(condition, {time_stamp(), "pass: ", name}, {time_stamp(), "FAIL: ", name});
  endfunction

  // check groups
  int group_errors = 0;

  // Count one error of the open group and print the first ten.
  function automatic void group_check(input bit condition, input string message);
    if (!condition) begin
      group_errors++;
      if (group_errors <= 10)
        $display("  error at %0t: %s", $time, message);
    end
  endfunction

  // Close the open group as one check with a PASS or FAIL line.
  function automatic void close_group(input string name);
    tally(group_errors == 0, {"PASS ", name}, $sformatf("FAIL %s (%0d errors)", name, group_errors));
    group_errors = 0;
  endfunction

  // closing tally
  task automatic finish_test();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Count one more failure, print its line and stop, for a time limit or a hang.
  task automatic abandon_test(input string line);
    fail_check(line);
    finish_test();
  endtask
