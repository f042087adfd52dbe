#!/usr/bin/env bash
set -uo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$model_dir")
out=${MODEL_BUILD:-$root/build/model}
threads=2
time_limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$out/variants"
status_file=$out/status.txt
rm -f "$status_file" "$status_file.tmp"
summary=$out/summary.txt
: > "$summary"
verdict=PASS

fail() {
  verdict=FAIL
  echo "$*" | tee -a "$summary"
}

note() {
  echo "$*" | tee -a "$summary"
}

write_status() {
  { echo "$verdict"; cat "$summary"; } > "$status_file.tmp"
  mv "$status_file.tmp" "$status_file"
}

# tools
for tool in rumur gcc timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    fail "$tool not found, no model was run (rumur comes from the Debian package rumur)"
    write_status
    exit 1
  fi
done
note "checker: $(rumur --version 2>&1 | head -n 1), $threads threads, limit $time_limit s per run"

# build and run one model, leaving its log in $out
check_model() {
  local source=$1 name=$2
  local log=$out/$name.log

  if ! rumur --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "rumur could not translate $source, see $out/$name.rumur.log"
    return 2
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "the verifier of $name did not compile, see $out/$name.gcc.log"
    return 2
  fi

  local start end code
  start=$(date +%s)
  timeout "$time_limit" "$out/$name" > "$log" 2>&1
  code=$?
  end=$(date +%s)
  echo "$((end - start))" > "$out/$name.seconds"
  if [ "$code" -eq 124 ]; then
    echo "$name ran past $time_limit s"
    return 2
  fi
  return "$code"
}

explored() {
  grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$1" | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//'
}

trace_of() {
  grep -E '^(Startstate|Rule) ' "$1" | sed -e 's/ fired\.$//' -e 's/^Rule //' | paste -sd ';' | sed 's/;/; /g'
}

# correct models
for name in slot_protocol queue_engine; do
  message=$(check_model "$model_dir/$name.m" "$name")
  code=$?
  log=$out/$name.log
  figures=$( [ -f "$log" ] && explored "$log" )
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$figures" ]; then
    note "$name: pass, $figures (wall $(cat "$out/$name.seconds") s)"
  else
    fail "$name: FAIL ${message:-exit $code}${figures:+, $figures}"
    if [ "$code" -eq 1 ] && [ -f "$log" ]; then
      fail "  error: $(grep -A 2 -E 'error trace for the error|liveness property' "$log" | grep -v -E '^(--|The following)' | sed 's/^[[:space:]]*//' | grep -v '^$' | head -n 1)"
      fail "  trace: $(trace_of "$log")"
    fi
  fi
done

# broken variants, each of which must be caught
mutate() {
  python3 - "$@" << 'EOF'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
found = text.count(old)
if found != 1:
    sys.exit(f"{source}: text to change found {found} times")
open(target, "w").write(text.replace(old, new))
EOF
}

check_variant() {
  local model=$1 variant=$2 expected=$3 old=$4 new=$5
  local name=${model}_$variant
  local source=$out/variants/$name.m

  if ! mutate "$model_dir/$model.m" "$source" "$old" "$new"; then
    fail "$name: FAIL, the variant could not be made"
    return
  fi
  local message code
  message=$(check_model "$source" "variants/$name")
  code=$?
  local log=$out/variants/$name.log
  local figures
  figures=$( [ -f "$log" ] && explored "$log" )
  if [ "$code" -eq 1 ] && grep -q -E "$expected" "$log"; then
    note "$name: caught as expected ($(grep -o -E "$expected" "$log" | head -n 1)), $figures"
    note "  trace: $(trace_of "$log")"
  else
    fail "$name: FAIL, not caught as expected (${message:-exit $code})${figures:+, $figures}"
  fi
}

nl=$'\n'

check_variant slot_protocol early_free \
  'an engine holds only a slot that the scheduler holds' \
  "  scheduler.reads_granted := true;${nl}  if scheduler.engine_done then" \
  "  scheduler.reads_granted := true;${nl}  if true then"

check_variant slot_protocol request_overwrite \
  'every slot has exactly one owner' \
  "rule \"last sixth granted\"${nl}    writer[p].state = WRITER_WRITE & port_request[p].kind = REQUEST_NONE" \
  "rule \"last sixth granted\"${nl}    writer[p].state = WRITER_WRITE"

check_variant slot_protocol enqueue_at_head \
  'enqueue order|out of order' \
  "        slot_link[queue_state[q].tail] := s;${nl}        queue_state[q].tail := s;" \
  "        slot_link[s] := queue_state[q].head;${nl}        queue_state[q].head := s;"

check_variant slot_protocol missing_done \
  'does not expect' \
  "      clear_entry(q);${nl}      push_answer(ANSWER_DONE);" \
  "      clear_entry(q);"

check_variant slot_protocol reopen_before_sweep \
  'sweep frees a frame queued after the line reset' \
  "  !egress_open & !line_held & sweep_next = NUM_QUEUES & engine.operation != OP_SWEEP" \
  "  !egress_open & !line_held"

check_variant slot_protocol never_reopen \
  'liveness property "every frame can drain" violated' \
  "rule \"egress reopens\"${nl}  !egress_open" \
  "rule \"egress reopens\"${nl}  false & !egress_open"

check_variant queue_engine early_free \
  'slot freed with a live link|the engine reads links only of slots that it may hold|stale link' \
  "  scheduler.reads_granted := true;${nl}  if scheduler.engine_done then" \
  "  scheduler.reads_granted := true;${nl}  if true then"

check_variant queue_engine sweep_frees_first \
  'slot freed with a live link|the engine reads links only of slots that it may hold|stale link' \
  "      engine.frame.slot := engine.entry.head;${nl}      engine.state := SWEEP_LINK_WAIT;" \
  "      engine.frame.slot := engine.entry.head;${nl}      pop_order(q, engine.frame.slot, true);${nl}      release_slot(engine.frame.slot);${nl}      engine.state := SWEEP_LINK_WAIT;"

check_variant queue_engine stale_head_tpn \
  'tables hold the queues|wrong TPN|stale head' \
  "    write_entry(q, engine.link.next, engine.link.next_tpn, engine.entry.tail);" \
  "    write_entry(q, engine.link.next, engine.entry.head_tpn, engine.entry.tail);"

check_variant queue_engine missing_done \
  'does not expect' \
  "        write_empty(q);${nl}        signal_done();" \
  "        write_empty(q);"

check_variant queue_engine never_reopen \
  'liveness property "every frame can drain" violated' \
  "rule \"egress reopens\"${nl}  !egress_open" \
  "rule \"egress reopens\"${nl}  false & !egress_open"

write_status
echo "status: $verdict ($status_file)"
[ "$verdict" = PASS ]
