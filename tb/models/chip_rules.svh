// Rule reports of the chip models

  // Define CHIP_RULES_NAME (the name in every report line) and
  // CHIP_RULES_CLOCK (the model's clock count) before the include.

  // Settings
  bit      stop_on_error = 1'b0;
  bit      verbose = 1'b0;

  // Broken rules
  int      errors = 0;
  string   first_error = "";
  string   last_error = "";
`ifdef __ICARUS__
  string   rules_broken = "";
`else
  int      rule_hits [string];
`endif

  // Report a broken rule with its time
  function automatic void violation(input string rule, input string detail);
    string message;
    message = $sformatf("%s: %s (clock %0d)", rule, detail, `CHIP_RULES_CLOCK);
    errors = errors + 1;
`ifdef __ICARUS__
    if (errors < 64) rules_broken = {rules_broken, rule, ";"};
`else
    if (!rule_hits.exists(rule)) rule_hits[rule] = 0;
    rule_hits[rule] = rule_hits[rule] + 1;
`endif
    if (errors == 1) first_error = message;
    last_error = message;
    $display("%t %s ERROR %s", $realtime, `CHIP_RULES_NAME, message);
    if (stop_on_error) $error("%s rule broken: %s", `CHIP_RULES_NAME, message);
  endfunction

  // A rule broken at least once, by name
  function automatic bit broke(input string rule);
`ifdef __ICARUS__
    string key;
    key = {rule, ";"};
    for (int i = 0; i + key.len() <= rules_broken.len(); i++)
      if (rules_broken.substr(i, i + key.len() - 1) == key && (i == 0 || rules_broken[i - 1] == ";")) return 1'b1;
    return 1'b0;
`else
    return rule_hits.exists(rule);
`endif
  endfunction

  function automatic void note(input string message);
    if (verbose) $display("%t %s: %s", $realtime, `CHIP_RULES_NAME, message);
  endfunction

  // Forget every broken rule
  function automatic void forget_rules();
    errors = 0;
    first_error = "";
    last_error = "";
`ifdef __ICARUS__
    rules_broken = "";
`else
    rule_hits.delete();
`endif
  endfunction

`undef CHIP_RULES_NAME
`undef CHIP_RULES_CLOCK
