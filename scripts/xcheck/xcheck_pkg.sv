`timescale 1ps/1fs

package xcheck_pkg;

  typedef struct {
    string name;
    bit    strict;
    int    width;
    int    min_samples;
    int    samples;
    int    unknowns;
    int    highs;
    real   last_unknown_before_ns;
    real   first_unknown_ns;
  } probe_t;

  probe_t probes[$];
  int strict_samples;
  int strict_unknowns;
  int strict_count;

  // "tx#_valid" with index 3 is "tx3_valid"
  function automatic string numbered(string name, int index);
    if (index < 0) begin
      return name;
    end
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "#") begin
        return {name.substr(0, i - 1), $sformatf("%0d", index), name.substr(i + 1, name.len() - 1)};
      end
    end
    return name;
  endfunction

  function automatic int add_probe(string name, bit strict, int width, int min_samples);
    probe_t probe;
    probe.name = name;
    probe.strict = strict;
    probe.width = width;
    probe.min_samples = min_samples;
    probe.samples = 0;
    probe.unknowns = 0;
    probe.highs = 0;
    probe.last_unknown_before_ns = -1.0;
    probe.first_unknown_ns = -1.0;
    probes.push_back(probe);
    if (strict) begin
      strict_count++;
    end
    return probes.size() - 1;
  endfunction

  // outside the window only the time of the last unknown sample is kept
  function automatic void sample(int index, bit in_window, bit unknown, bit high, real now_ns);
    if (!in_window) begin
      if (unknown) begin
        probes[index].last_unknown_before_ns = now_ns;
      end
      return;
    end
    probes[index].samples++;
    if (high) begin
      probes[index].highs++;
    end
    if (unknown && probes[index].unknowns == 0) begin
      probes[index].first_unknown_ns = now_ns;
    end
    if (unknown) begin
      probes[index].unknowns++;
    end
    if (probes[index].strict) begin
      strict_samples++;
      if (unknown) begin
        strict_unknowns++;
      end
    end
  endfunction

  function automatic string time_or_dash(real value_ns);
    if (value_ns < 0.0) begin
      return "-";
    end
    return $sformatf("%0.2f", value_ns);
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string pad_left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {" ", padded};
    end
    return padded;
  endfunction

  function automatic void report(string level, real window_start_ns, real window_end_ns);
    $display("xcheck: level %s, window %0.2f ns to %0.2f ns", level, window_start_ns, window_end_ns);
    $display("xcheck: %s %s %s %s %s %s %s", pad("signal", 24), pad("rule", 6), pad_left("samples", 8),
             pad_left("unknown", 8), pad_left("high", 8), pad_left("x_until_ns", 10),
             pad_left("first_x_ns", 10));
    foreach (probes[i]) begin
      $display("xcheck: %s %s %s %s %s %s %s", pad(probes[i].name, 24),
               pad(probes[i].strict ? "strict" : "info", 6),
               pad_left($sformatf("%0d", probes[i].samples), 8),
               pad_left($sformatf("%0d", probes[i].unknowns), 8),
               pad_left(probes[i].width == 1 ? $sformatf("%0d", probes[i].highs) : "-", 8),
               pad_left(time_or_dash(probes[i].last_unknown_before_ns), 10),
               pad_left(time_or_dash(probes[i].first_unknown_ns), 10));
    end
    $display("xcheck: %0d strict probes, %0d samples, %0d unknown", strict_count, strict_samples,
             strict_unknowns);
  endfunction

  // a probe that saw too few cycles cannot vouch for its signal
  function automatic string problems();
    string text;
    text = "";
    foreach (probes[i]) begin
      if (probes[i].samples < probes[i].min_samples) begin
        text = {text, $sformatf(" %s sampled %0d times, %0d needed;", probes[i].name, probes[i].samples,
                                probes[i].min_samples)};
      end
    end
    if (strict_samples == 0) begin
      text = {text, " no strict samples;"};
    end
    if (strict_unknowns != 0) begin
      text = {text, $sformatf(" %0d unknown samples on strict probes;", strict_unknowns)};
    end
    return text;
  endfunction

endpackage
