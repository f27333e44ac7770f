#!/usr/bin/env bash
# Run one state-store model configuration

set -u -o pipefail

name=$1
model=$2
# "pass", or the text of the one error that the run must find
expect=$3
shift 3

build=${MURPHI_BUILD:?MURPHI_BUILD is not set}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$build"

# Search counterexamples on one thread, so that the trace is a shortest one
threads=${MURPHI_THREADS:-4}
if [ "$expect" != "pass" ]; then
  threads=1
fi

# Set the constants of this configuration, or edit the model for a run that
# shows a check failing
cp "$model" "$build/$name.m"
for setting in "$@"; do
  if [ "${setting#edit:}" != "$setting" ]; then
    cp "$build/$name.m" "$build/$name.before.m"
    sed -i -e "${setting#edit:}" "$build/$name.m"
    if cmp -s "$build/$name.m" "$build/$name.before.m"; then
      echo "FAIL $name: the edit ${setting#edit:} changes nothing in $model"
      exit 1
    fi
    continue
  fi
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : [^;]*;" "$build/$name.m"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$build/$name.m"
done

# Generate and compile the verifier
echo "run  $name ($*)"
if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"; then
  echo "FAIL $name: rumur rejected the model"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "FAIL $name: the verifier does not compile"
  exit 1
fi

# Run it under the time limit
start=$(date +%s.%N)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)
if [ -z "$states" ]; then
  echo "FAIL $name: the log has no state count (exit status $status)"
  exit 1
fi
found=$(awk '/error trace for the error/ { take = 1; next }
             take && NF { sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")
found=${found:-$(grep -iE 'violated|not hit|deadlock' "$build/$name.log" | head -1 | sed 's/^[ \t]*//')}

# Write the counterexample as one character per edge
# (. no beat, b beat, M beat with pix_frame_start; ^ below marks choice = true)
awk '/^Rule "edge"/ {
       gsub(/,/, "");
       for (i = 1; i <= NF; i++) {
         if ($i == "input:") input = $(i + 1);
         if ($i == "choice:") choice = $(i + 1);
       }
       beats = beats substr(".bM", input + 1, 1);
       marks = marks (choice == "true" ? "^" : " ");
       edges++;
     }
     /^Rule "/ && !/^Rule "edge"/ {
       sub(/^Rule /, "");
       sub(/ fired\.$/, "");
       events = events "  " $0 "\n";
     }
     END {
       if (edges > 0) {
         print "edges:  " edges;
         print "input:  " beats;
         print "choice: " marks;
       }
       printf "%s", events;
     }' "$build/$name.log" > "$build/$name.trace"

# Compare with the expected outcome
if [ "$expect" = "pass" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "pass $name: no error, $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: $found"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q "1 error(s) found" "$build/$name.log" \
   && echo "$found" | grep -qF "$expect"; then
  echo "pass $name: found \"$expect\" after $(grep -c '^Rule' "$build/$name.log") steps, $states in $seconds s"
  cat "$build/$name.trace"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got: ${found:-no error}"
exit 1
