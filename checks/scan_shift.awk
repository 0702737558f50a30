BEGIN {
  count = split(partitions, field)
  for (i = 1; i + 2 <= count; i += 3) {
    pin_count[field[i]] = field[i + 2]
    for (pin = 0; pin < field[i + 2]; pin++) {
      partition_pin[field[i + 1] + pin] = field[i] " " pin
      partition_of[field[i + 1] + pin] = field[i]
    }
  }
}

# stitching report: scan_in[n] scan_out[n] clock flops first last
FILENAME == report {
  if (match($1, /^scan_in\[[0-9]+\]$/)) {
    chain = substr($1, 9, length($1) - 9) + 0
    stitched[chain] = $4
    domain[chain] = $3
  }
  next
}

$1 == "shift" && $4 != "none" {
  chain = $3
  shifts[chain]++
  name = chain in clock ? clock[chain] " and " $2 : $2
  clock[chain] = name
  length_of[chain] = $4
  sense[chain] = $5
}

$1 == "probe" {
  probing = $2
}

$1 == "pin" {
  instance = $2
  sub(/^scan_shift_tb\.dut\./, "", instance)
  sub(/_cell$/, "", instance)
  width[instance] = length($3)
  for (pin = 0; pin < length($3); pin++) {
    if (substr($3, length($3) - pin, 1) == "1") {
      name = probing in reached ? reached[probing] ", " instance " " pin : instance " " pin
      reached[probing] = name
    }
  }
}

$1 == "done" {
  finished = 1
}

function fail(text) {
  print "FAIL " level ": " text
  failures++
}

function row(chain_text, clock_text, flop_text, stitched_text, result_text) {
  printf "%-10s  %-16s  %5s  %-16s  %s\n", chain_text, clock_text, flop_text, stitched_text, result_text
}

END {
  if (!finished) {
    fail("the simulation did not finish")
  }

  # each chain against its own clock, the stitching, the partition pins and the limit
  total = 0
  longest = 0
  for (chain = 0; chain < chains; chain++) {
    reason = ""
    if (!(chain in shifts)) {
      reason = "broken, shifts on no clock alone"
    } else if (length_of[chain] == 0) {
      if (!(chain in partition_pin)) {
        reason = "holds no flop and is no partition chain"
      } else if (reached[chain] != partition_pin[chain]) {
        reason = "reaches " (chain in reached ? reached[chain] : "no partition pin") ", not " partition_pin[chain]
      } else if (chain in stitched) {
        reason = "stitched with " stitched[chain] " flops"
      } else if (sense[chain] != "true") {
        reason = "returns inverted"
      }
    } else {
      total += length_of[chain]
      longest = length_of[chain] > longest ? length_of[chain] : longest
      if (shifts[chain] > 1) {
        reason = "shifts on " clock[chain]
      } else if (chain in partition_pin) {
        reason = "holds flops of this level before " partition_pin[chain]
      } else if (chain in reached) {
        reason = "also reaches " reached[chain]
      } else if (!(chain in stitched)) {
        reason = "missing from the stitching report"
      } else if (stitched[chain] != length_of[chain]) {
        reason = "stitched with " stitched[chain] " flops"
      } else if (domain[chain] != clock[chain]) {
        reason = "stitched on " domain[chain]
      } else if (length_of[chain] > limit) {
        reason = "over the limit of " limit
      } else if ((sense[chain] == "inverted") != (length_of[chain] % 2 == 1)) {
        reason = "returns " sense[chain] " through an " (length_of[chain] % 2 ? "odd" : "even") " count of flops"
      }
    }
    result[chain] = reason == "" ? "pass" : reason
    if (reason != "") {
      fail("chain " chain ": " reason)
    }
  }
  for (instance in pin_count) {
    if (!(instance in width)) {
      fail(instance " has no scan pin that a chain of the top reaches")
    } else if (width[instance] != pin_count[instance]) {
      fail(instance " has " width[instance] " scan inputs, not " pin_count[instance])
    }
  }
  for (chain in stitched) {
    if (chain + 0 >= chains) {
      fail("the stitching report has chain " chain ", which the netlist lacks")
    }
  }
  if (total != flops) {
    fail(total " flops on the chains, " flops " in the netlist")
  }

  # summary, one row for the chains that each partition takes through this level
  print ""
  print level ", " netlist ": " chains " chains, " total " flops on them of " flops " in the netlist, longest " longest " of at most " limit
  print ""
  rule = "==========  ================  =====  ================  ======"
  print rule
  row("chain", "clock", "flops", "stitched", "result")
  print rule
  for (chain = 0; chain < chains; chain++) {
    if (chain in partition_of && result[chain] == "pass") {
      first = chain
      while ((chain + 1) in partition_of && partition_of[chain + 1] == partition_of[first] && result[chain + 1] == "pass") {
        chain++
      }
      row(first " to " chain, "none", 0, partition_of[first], "pass")
    } else {
      row(chain, chain in clock ? clock[chain] : "none", chain in length_of ? length_of[chain] : "-", chain in stitched ? stitched[chain] : chain in partition_of ? partition_of[chain] : "none", result[chain])
    }
  }
  print rule
  print ""

  # one line a chain for the results table
  if (rows != "") {
    for (chain = 0; chain < chains; chain++) {
      printf "%d\t%s\t%s\t%s\t%s\t%s\n", chain, chain in clock ? clock[chain] : "none", \
        chain in length_of ? length_of[chain] : "-", chain in stitched ? stitched[chain] : "-", \
        chain in partition_pin ? partition_pin[chain] : "-", result[chain] > rows
    }
    close(rows)
  }

  if (failures) {
    print "FAIL " level ": " failures " faults in the scan shift"
    exit 1
  }
  print "PASS " level ": every chain shifts, as stitched and within " limit " flops"
}
