# FLUSH TIMES OF THE LOCKED BENCH

# The locked bench takes its flush times from $realtime in a product, which the sign-off bench's simulator
# evaluates in whole nanoseconds. A patched copy also prints each flush from the time held in a real variable and
# from the clock edges counted, and the check holds the bench's figures to those.
G_FLUSH_DIR ?= $(G_DIR)/flush_timing
G_FLUSH_BENCH := $(G_FLUSH_DIR)/bench
G_FLUSH_RUNS ?= workload full_rate same_stream descending slice_accuracy time_steps saturation backpressure \
	registers resets reset_phase envelope
G_FLUSH_BOUND_NS ?= 1.0
# The long run envelope counts its reads in core cycles and fails its own drop and scenario checks at 0.833 ns, so
# at the grade's period its flushes are measured whatever its verdict.
G_FLUSH_FREE_RUNS ?= envelope
G_FLUSH_CPUS ?= 0-3
G_FLUSH_THREADS ?= 4
G_FLUSH_SECONDS ?= 900
G_FLUSH_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
G_FLUSH_GRADE_FILES = $(G_DIR)/rtl/sim/fakeram7_64x256.sv $(G_DIR)/rtl/sim/fakeregfile_128x64.sv $(G_RTL_FILES)
G_FLUSH_RF_FILES = $(RF_DIR)/rtl/sim/fakeram7_64x256.sv $(RF_DIR)/rtl/sim/fakeregfile_128x64.sv $(RF_RTL_FILES)

$(G_FLUSH_BENCH)/bench.done: $(ECO_BENCH)/bench.done rf1200/flush_timing.patch
	rm -rf $(G_FLUSH_BENCH) && mkdir -p $(G_FLUSH_BENCH)
	cp -r $(ECO_BENCH)/tb $(G_FLUSH_BENCH)/tb
	patch -s -p1 -d $(G_FLUSH_BENCH) < rf1200/flush_timing.patch
	touch $@

# $(1) folder, $(2) sources. The options are the sign-off bench's, so the times round as they do there.
g_flush_build = mkdir -p $(1) && cd $(1) && rm -rf obj && timeout $(G_FLUSH_SECONDS) taskset -c $(G_FLUSH_CPUS) \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	-Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 4 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j $(G_FLUSH_THREADS) --top-module rmm_tb \
	-I$(abspath $(G_FLUSH_BENCH)/tb) -Mdir obj -o bench $(abspath $(2) $(G_FLUSH_BENCH)/tb/rmm_tb.sv) \
	-v $(G_FLUSH_CELLS) > build.log 2>&1 \
	|| { grep -E '%Error' build.log | head -20; echo "FAIL g-flush-timing: the bench did not build in $(1)"; exit 1; }

# $(1) folder, $(2) period in ns, $(3) runs. Each run starts as the sign-off bench starts it, one at a time.
g_flush_runs = cd $(1) && for run in $(3); do \
	  start=$$(date +%s.%N); \
	  timeout $(G_FLUSH_SECONDS) taskset -c $(word 1,$(subst -, ,$(G_FLUSH_CPUS))) ./obj/bench +verilator+seed+1 \
	    +test=$$run +period_ns=$(2) > $$run.log 2>&1; \
	  status=$$?; end=$$(date +%s.%N); \
	  awk -v s=$$start -v e=$$end -v name=$$run -v status=$$status \
	    'BEGIN { printf "%s at $(2) ns: exit %d, wall time %.1f s\n", name, status, e - s }'; \
	done

# Each flush of a strict report and of a report above the envelope, each figure that the bench prints from them,
# and each limit that the bench applies to them, against the exact times.
define G_FLUSH_CHECK
function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$$/ }
function broken(message) { print "FAIL g-flush-timing: " FILENAME ": " message; failed = 1 }
function absolute(value) { return value < 0 ? -value : value }
function shown(value) { return value == "none" || value == "" ? "none" : sprintf("%.3f", value) }
function figure(name, printed, exact,   difference) {
  if (!number(printed)) { broken("cannot read " name " from \"" printed "\""); return }
  difference = printed - exact
  if (absolute(difference) > absolute(figure_worst[FILENAME])) figure_worst[FILENAME] = difference
  if (absolute(difference) >= bound)
    broken(sprintf("%s %s ns against %.3f ns exact, %.3f ns apart", name, printed, exact, difference))
  printed_figure[FILENAME] = printed_figure[FILENAME] name " " printed " "
}
FNR == 1 { files[++file_count] = FILENAME; margin[FILENAME, "strict"] = margin[FILENAME, "late"] = "none" }
{ fields = split($$0, f, " ") }
f[1] == "FLUSH" && (f[2] == "strict" || f[2] == "late") {
  if (fields < 12 || !number(f[4]) || !number(f[6]) || !number(f[8]) || !number(f[10]) || !number(f[12])) {
    broken("cannot read \"" $$0 "\""); next
  }
  reports[FILENAME, f[2]]++
  error = f[6] - f[8]
  if (absolute(error) > absolute(worst[FILENAME])) worst[FILENAME] = error
  if (absolute(f[8] - f[10]) > 0.0005)
    broken(sprintf("report %s: %.3f ns from the time and %.3f ns from the edges", f[4], f[8], f[10]))
  if (f[12] > 0) {
    if ((f[6] > f[12]) != (f[8] > f[12]))
      broken(sprintf("report %s: %.3f ns in the bench and %.3f ns exact against %.1f ns", f[4], f[6], f[8], f[12]))
    room = f[12] - (f[6] > f[8] ? f[6] : f[8])
    if (margin[FILENAME, f[2]] == "none" || room < margin[FILENAME, f[2]]) margin[FILENAME, f[2]] = room
  }
  next
}
f[1] == "FLUSH" && f[2] == "figures" {
  if (fields != 14 || !number(f[4]) || !number(f[6]) || !number(f[8]) || !number(f[10]) || !number(f[14])) {
    broken("cannot read \"" $$0 "\""); next
  }
  counted[FILENAME] = 1; strict[FILENAME] = f[4]; late[FILENAME] = f[10]
  bench_max[FILENAME] = f[6]; exact_max[FILENAME] = f[8]; exact_late[FILENAME] = f[14]
  next
}
f[1] == "FLUSH" && f[2] == "envelope" {
  if (!number(f[6]) || !number(f[8])) { broken("cannot read \"" $$0 "\""); next }
  envelope_exact[FILENAME, f[4]] = f[8]; next
}
f[1] == "FLUSH" && f[2] == "decisions" {
  if (fields != 12 || !number(f[4]) || !number(f[6]) || !number(f[8]) || !number(f[10]) || !number(f[12])) {
    broken("cannot read \"" $$0 "\""); next
  }
  decided[FILENAME] = 1
  if (f[6] > 0 || f[8] > 0) broken(sprintf("%d beats judged otherwise than on the exact time", f[6] + f[8]))
  decisions[FILENAME] = sprintf("drain edges %d, beats %d, cut beats %d, time of day behind in %d of %d samples",
                                f[4], f[6], f[8], f[10], f[12])
  next
}
f[1] == "FIGURE" && f[2] == "flush_ns" { pending[FILENAME, "flush_ns"] = f[3]; next }
f[1] == "FIGURE" && f[2] == "late_flush_ns" { pending[FILENAME, "late_flush_ns"] = f[3]; next }
f[1] == "largest" && f[2] == "flush" { pending[FILENAME, "largest"] = f[3]; next }
f[1] == "late" && f[2] == "flush" && f[3] == "bound" { pending[FILENAME, "in-envelope"] = f[8]; next }
f[1] == "envelope" && f[2] == "case" && f[fields] == "ns" { pending[FILENAME, "case" (f[3] + 0)] = f[fields - 1]; next }
f[1] == "BENCH" { verdict[FILENAME] = f[2] }
END {
  kinds["strict"] = kinds["late"] = 1
  for (i = 1; i <= file_count; i++) {
    FILENAME = files[i]
    if (!counted[FILENAME]) { broken("no FLUSH figures line"); continue }
    if (reports[FILENAME, "strict"] != strict[FILENAME] || reports[FILENAME, "late"] != late[FILENAME])
      broken(sprintf("%d and %d report lines for %d strict and %d late reports", reports[FILENAME, "strict"],
                     reports[FILENAME, "late"], strict[FILENAME], late[FILENAME]))
    if (!decided[FILENAME]) broken("no FLUSH decisions line")
    run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run)
    if (verdict[FILENAME] != "PASS" && index(" " free " ", " " run " ") == 0)
      broken("the run did not end in BENCH PASS")
    found = 0
    for (name in names) delete names[name]
    names["flush_ns"] = exact_max[FILENAME]; names["largest"] = exact_max[FILENAME]
    names["in-envelope"] = exact_max[FILENAME]; names["late_flush_ns"] = exact_late[FILENAME]
    for (name in names)
      if ((FILENAME, name) in pending) { figure(name, pending[FILENAME, name], names[name]); found++ }
    for (c = 1; c <= 4; c++)
      if ((FILENAME, "case" c) in pending) {
        if (!((FILENAME, c) in envelope_exact)) broken("no exact flush of envelope case " c)
        else { figure("case" c, pending[FILENAME, "case" c], envelope_exact[FILENAME, c]); found++ }
      }
    if (strict[FILENAME] > 0 && found == 0) broken("no flush figure printed")
    if (absolute(worst[FILENAME]) > absolute(overall)) overall = worst[FILENAME]
    if (absolute(figure_worst[FILENAME]) > absolute(overall_figure)) overall_figure = figure_worst[FILENAME]
    for (kind in kinds)
      if (margin[FILENAME, kind] != "none" && (least[kind] == "" || margin[FILENAME, kind] < least[kind]))
        least[kind] = margin[FILENAME, kind]
    total += strict[FILENAME] + late[FILENAME]
    printf "%s %s: %d strict and %d late, largest %.3f ns in the bench and %.3f ns exact, worst error %+.3f ns\n",
      label, run, strict[FILENAME], late[FILENAME], bench_max[FILENAME], exact_max[FILENAME], worst[FILENAME]
    printf "%s %s: printed %s(worst %+.3f ns), room to 2,500 ns %s, to the late bound %s\n", label, run,
      printed_figure[FILENAME], figure_worst[FILENAME], shown(margin[FILENAME, "strict"]), shown(margin[FILENAME, "late"])
    print label " " run ": " decisions[FILENAME] (verdict[FILENAME] == "PASS" ? "" : ", BENCH " verdict[FILENAME])
  }
  if (total == 0) broken("no flush measured")
  if (absolute(overall) >= bound) broken(sprintf("a report is %.3f ns off, bound %.3f ns", overall, bound))
  if (failed) exit 1
  printf "PASS g-flush-timing %s: %d flushes, worst %+.3f ns in a report and %+.3f ns in a printed figure (bound %.1f ns), least room %s ns to 2,500 ns and %s ns to the late bound\n",
    label, total, overall, overall_figure, bound, shown(least["strict"]), shown(least["late"])
}
endef
export G_FLUSH_CHECK

# $(1) label, $(2) logs, $(3) runs whose verdict is not required
g_flush_check = awk -v label=$(1) -v bound=$(G_FLUSH_BOUND_NS) -v free="$(3)" "$$G_FLUSH_CHECK" $(2)

.PHONY: g-flush-timing g-flush-timing-grade g-flush-timing-rf g-flush-timing-case
g-flush-timing: g-flush-timing-grade g-flush-timing-rf

g-flush-timing-grade: $(G_FLUSH_DIR)/grade/obj/bench
	@$(call g_flush_runs,$(G_FLUSH_DIR)/grade,$(G_PERIOD_NS),$(G_FLUSH_RUNS))
	@$(call g_flush_check,grade_$(G_PERIOD_NS),$(G_FLUSH_RUNS:%=$(G_FLUSH_DIR)/grade/%.log),$(G_FLUSH_FREE_RUNS))

# Release 1.2's RTL at its own period, as its sign-off runs the bench
G_FLUSH_RF_PERIOD_NS := 0.943

g-flush-timing-rf: $(G_FLUSH_DIR)/rf/obj/bench
	@$(call g_flush_runs,$(G_FLUSH_DIR)/rf,$(G_FLUSH_RF_PERIOD_NS),$(G_FLUSH_RUNS))
	@$(call g_flush_check,rf_$(G_FLUSH_RF_PERIOD_NS),$(G_FLUSH_RUNS:%=$(G_FLUSH_DIR)/rf/%.log))

$(G_FLUSH_DIR)/grade/obj/bench: $(G_FLUSH_GRADE_FILES) $(G_FLUSH_BENCH)/bench.done
	@$(call g_flush_build,$(G_FLUSH_DIR)/grade,$(G_FLUSH_GRADE_FILES))

$(G_FLUSH_DIR)/rf/obj/bench: $(G_FLUSH_RF_FILES) $(G_FLUSH_BENCH)/bench.done
	@$(call g_flush_build,$(G_FLUSH_DIR)/rf,$(G_FLUSH_RF_FILES))

$(G_FLUSH_GRADE_FILES): $(G_DIR)/rtl.done
$(G_FLUSH_RF_FILES): $(RF_DIR)/rtl.done

# BAD INPUTS OF THE FLUSH CHECK

# The grade's workload run, once with its flush figure 2 ns higher and once with an exact time that cannot be read.
# The check must fail on each.
g-flush-timing-case: $(G_FLUSH_DIR)/grade/obj/bench
	@mkdir -p $(G_FLUSH_DIR)/cases
	@$(call g_flush_runs,$(G_FLUSH_DIR)/grade,$(G_PERIOD_NS),workload)
	@awk '$$1 == "FIGURE" && $$2 == "flush_ns" { $$3 += 2 } 1' $(G_FLUSH_DIR)/grade/workload.log \
	  > $(G_FLUSH_DIR)/cases/raised.log
	@awk '$$1 == "FLUSH" && $$2 == "strict" && !done { $$8 = "1001.5.25"; done = 1 } 1' \
	  $(G_FLUSH_DIR)/grade/workload.log > $(G_FLUSH_DIR)/cases/unreadable.log
	@for case in raised unreadable; do \
	  if $(call g_flush_check,case,$(G_FLUSH_DIR)/cases/$$case.log) > $(G_FLUSH_DIR)/cases/$$case.out; then \
	    echo "case $$case: the check passed a bad input"; exit 1; fi; \
	  grep -m 1 '^FAIL' $(G_FLUSH_DIR)/cases/$$case.out; \
	  echo "case $$case: the check failed as it should"; \
	done
