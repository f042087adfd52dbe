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

# The engine model is also checked at two smaller sizes: one queue with five
# slots, where the pending link writes can fill their queue, and one queue
# with four slots, where a liveness failure is found within the limit.
full_size="  NUM_QUEUES: 2;
  NUM_SLOTS: 4;
  NUM_TPNS: 2;
  STAGE_DEPTH: 4;
  LINK_DEPTH: 2;
  LINE_RESETS: true;
  OTHER_ENGINE: true;"
links_size="  NUM_QUEUES: 1;
  NUM_SLOTS: 5;
  NUM_TPNS: 2;
  STAGE_DEPTH: 4;
  LINK_DEPTH: 2;
  LINE_RESETS: false;
  OTHER_ENGINE: false;"
one_queue_size="  NUM_QUEUES: 1;
  NUM_SLOTS: 4;
  NUM_TPNS: 2;
  STAGE_DEPTH: 4;
  LINK_DEPTH: 2;
  LINE_RESETS: true;
  OTHER_ENGINE: true;"
for size in links one_queue; do
  name=queue_engine_$size
  rm -f "$out/$name.m"
  size_text=${size}_size
  if ! mutate "$model_dir/queue_engine.m" "$out/$name.m" "$full_size" "${!size_text}"; then
    fail "$name: FAIL, the size could not be set"
  fi
done

# correct models
for name in slot_protocol queue_engine queue_engine_links queue_engine_one_queue; do
  source=$model_dir/$name.m
  [ -f "$source" ] || source=$out/$name.m
  if [ ! -f "$source" ]; then
    fail "$name: FAIL, no model to check"
    continue
  fi
  message=$(check_model "$source" "$name")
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
check_variant() {
  local model=$1 variant=$2 expected=$3 old=$4 new=$5
  local name=${model}_$variant
  local source=$out/variants/$name.m
  local base=$model_dir/$model.m
  [ -f "$base" ] || base=$out/$model.m

  if ! mutate "$base" "$source" "$old" "$new"; then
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
  'slot freed with a live link|slot freed with a link write pending|the engine reads links only of slots that it may hold|stale link' \
  "  scheduler.reads_granted := true;${nl}  if scheduler.engine_done then" \
  "  scheduler.reads_granted := true;${nl}  if true then"

check_variant queue_engine sweep_frees_first \
  'slot freed with a live link|the engine reads links only of slots that it may hold|stale link' \
  "        link_slot := checked.head;${nl}        mode := SWEEP_LINK;" \
  "        link_slot := checked.head;${nl}        pop_order(q, checked.head, true);${nl}        release_slot(checked.head);${nl}        mode := SWEEP_LINK;"

check_variant queue_engine stale_head_tpn \
  'queue_state write does not hold the queue|wrong slot or TPN' \
  "      data.head_tpn := next_link.next_tpn;" \
  "      data.head_tpn := queue_state[q].head_tpn;"

check_variant queue_engine missing_done \
  'does not expect' \
  "    if dequeue_write then${nl}      signal_done();" \
  "    if dequeue_write then"

check_variant queue_engine_one_queue never_reopen \
  'liveness property "every frame can drain" violated' \
  "    if sweep_pending & !line_reset then" \
  "    if false & sweep_pending & !line_reset then"

check_variant queue_engine no_bypass \
  'enqueue works on a stale queue_state entry' \
  "    if data_forward then${nl}      source := qs_wdata;" \
  "    if false then${nl}      source := qs_wdata;"

check_variant queue_engine moved_tail_ignored \
  'queue_state write does not hold the queue|absorb misjudges whether the dequeue empties the queue|tables hold the queues' \
  "    if tail_moved then${nl}      check_tail := moved_tail;" \
  "    if false then${nl}      check_tail := moved_tail;"

check_variant queue_engine link_read_early \
  'dequeue link read goes ahead of a pending write to its link' \
  "  load_read := now = DEQUEUE_LINK & !link_reading & read_ahead = 0;" \
  "  load_read := now = DEQUEUE_LINK & !link_reading;"

check_variant queue_engine absorb_empty_linked \
  'link written at a slot that is not its queue.s tail' \
  "  link_add := commit_link | (absorb & !absorb_empty);" \
  "  link_add := commit_link | absorb;"

check_variant queue_engine absorb_empty_no_head \
  'queue_state write does not hold the queue' \
  "  write_link := dequeue_write & (!dequeue_clear | absorb);" \
  "  write_link := dequeue_write & !dequeue_clear;"

check_variant queue_engine_links no_reservation \
  'pending link queue overflows' \
  "${nl}                & pending_count + in_flight < LINK_DEPTH;" \
  ";"

write_status
echo "status: $verdict ($status_file)"
[ "$verdict" = PASS ]
