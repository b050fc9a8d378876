package xcheck_pkg;

  class xcheck_record;

    string   names[$];
    int      samples[string];
    int      misses[string];
    longint  first_miss[string];
    longint  first_sample[string];
    longint  last_unknown[string];
    int      shown = 0;
    int      show_limit = 20;

    // Every output is named once, in report order, before it is sampled.
    function void declare(string name);
      names.push_back(name);
      samples[name] = 0;
      misses[name] = 0;
      first_miss[name] = -1;
      first_sample[name] = -1;
      last_unknown[name] = -1;
    endfunction

    // Outside the window a sample only moves the cycle from which the
    // output has been known.
    function void observe(string name, bit unknown, bit window, longint cycle);
      if (!samples.exists(name))
        $fatal(1, "xcheck: output %s was never declared", name);
      if (unknown)
        last_unknown[name] = cycle;
      if (!window)
        return;
      if (samples[name] == 0)
        first_sample[name] = cycle;
      samples[name]++;
      if (unknown) begin
        if (misses[name] == 0)
          first_miss[name] = cycle;
        misses[name]++;
        if (shown < show_limit)
          $display("XCHECK MISS %s unknown at cycle %0d (%0.3f ns)", name, cycle, $realtime);
        shown++;
      end
    endfunction

    function string pad(string text);
      string padded = text;
      while (padded.len() < 24)
        padded = {padded, " "};
      return padded;
    endfunction

    // An output that was never sampled fails too, because then nothing was
    // checked.
    function bit report(string clock_name, longint last_cycle);
      bit pass = 1;
      $display("XCHECK %s %12s %12s %8s %8s %12s", pad("output"), "checked from", "known from", "samples",
               "unknown", "first miss");
      foreach (names[i]) begin
        string name = names[i];
        string known = last_unknown[name] < 0 ? "start" :
                       last_unknown[name] >= last_cycle ? "never" : $sformatf("%0d", last_unknown[name] + 1);
        string first = first_miss[name] < 0 ? "-" : $sformatf("%0d", first_miss[name]);
        string checked = first_sample[name] < 0 ? "-" : $sformatf("%0d", first_sample[name]);
        $display("XCHECK %s %12s %12s %8d %8d %12s", pad(name), checked, known, samples[name], misses[name],
                 first);
        if (samples[name] == 0 || misses[name] != 0)
          pass = 0;
      end
      $display("XCHECK cycles are %s cycles from the start of the run", clock_name);
      return pass;
    endfunction

  endclass

endpackage
