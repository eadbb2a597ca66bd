# ==============================================================================
# stores.sh : shell steps shared by the stores_* unit benches
# ==============================================================================
# Sourced by each stores_*/run.sh, which sets bench to its own name first.

release11_commit=dc11487
release12_commit=dddb977

# The four repairs of 1.5 change what the ingress, combiner, allocation states
# and decoder queue do. Each release copy gets them, so that a pair compares
# the store changes alone.
repairs_commit=ac736b9

stop() {
  echo "$bench: $*"
  echo "$bench: 0 passed, 1 failed"
  exit 1
}

# ------------------------------------------------------------------------------
# Release sources
# ------------------------------------------------------------------------------
# release_copy ROOT FOLDER COMMIT SUFFIX LABEL NAME... writes rtl/NAME.sv of
# the release at COMMIT into FOLDER with every module and package renamed
# NAME_SUFFIX, instances included. LABEL names the release in messages.
release_copy() {
  local root=$1 folder=$2 commit=$3 suffix=$4 label=$5
  shift 5
  local names others
  names=$(IFS='|'; echo "$*")

  command -v git > /dev/null || stop "git is not installed, so $label cannot be read"
  git -C "$root" cat-file -e "$commit^{commit}" 2> /dev/null \
    || stop "commit $commit ($label) is not in $root"

  rm -rf "$folder"
  mkdir -p "$folder"
  git -C "$root" cat-file -e "$repairs_commit^{commit}" 2> /dev/null \
    || stop "commit $repairs_commit (the 1.5 repairs) is not in $root"
  for name in "$@"; do
    git -C "$root" show "$commit:rtl/$name.sv" > "$folder/$name.sv" 2> /dev/null \
      || stop "rtl/$name.sv is not in $label"
    git -C "$root" diff "$repairs_commit^" "$repairs_commit" -- "rtl/$name.sv" > "$folder/$name.repairs"
    if [ -s "$folder/$name.repairs" ]; then
      patch --quiet --fuzz=0 --no-backup-if-mismatch "$folder/$name.sv" "$folder/$name.repairs" > /dev/null \
        || stop "the 1.5 repairs do not apply to $label rtl/$name.sv"
    fi
    rm -f "$folder/$name.repairs"
  done

  sed -E -i \
    -e "s/^(\s*)(module|package)\s+($names)\b/\1\2 \3_$suffix/" \
    -e "s/^(\s*)($names)(\s*#|\s+[A-Za-z_][A-Za-z0-9_]*\s*\()/\1\2_$suffix\3/" \
    -e "s/\b($names)::/\1_$suffix::/g" \
    "$folder"/*.sv

  # A line that still starts with an old name would bind the working tree's
  # module inside the release hierarchy, and so would an instance or an
  # import of another module or package of the release that was not copied.
  if grep -En "^\s*($names)\b" "$folder"/*.sv; then
    stop "the lines above were not renamed in the $label copies"
  fi
  others=$(git -C "$root" ls-tree --name-only "$commit" rtl/ | sed -nE 's#^rtl/(.*)\.sv$#\1#p' \
             | { grep -Evx "$names" || true; } | paste -sd '|')
  if [ -n "$others" ] \
     && grep -En "^\s*($others)(\s*#|\s+[A-Za-z_][A-Za-z0-9_]*\s*\()|\b($others)::" "$folder"/*.sv; then
    stop "the lines above use $label sources that were not copied"
  fi
  for name in "$@"; do
    grep -Eq "^\s*(module|package)\s+${name}_$suffix\b" "$folder/$name.sv" \
      || stop "$label rtl/$name.sv declares no $name"
  done
}

# release11 ROOT FOLDER NAME... copies release 1.1 with the suffix release11
release11() {
  local root=$1 folder=$2
  shift 2
  release_copy "$root" "$folder" "$release11_commit" release11 "release 1.1" "$@"
}

# release12 ROOT FOLDER NAME... copies release 1.2 with the suffix release12
release12() {
  local root=$1 folder=$2
  shift 2
  release_copy "$root" "$folder" "$release12_commit" release12 "release 1.2" "$@"
}

# ------------------------------------------------------------------------------
# Existing benches as stimulus
# ------------------------------------------------------------------------------
# pair_bench SOURCE TARGET MODULE COUNT INSTANCE... copies a bench with its
# COUNT instances of MODULE replaced by MODULE_pair. The bench's own
# references into those instances go on to the working tree's copy.
pair_bench() {
  local source=$1 target=$2 module=$3 count=$4
  shift 4
  local instances
  instances=$(IFS='|'; echo "$*")

  [ -f "$source" ] || stop "$source is missing"
  sed -E \
    -e "s/^(\s*)$module(\s*#|\s+[A-Za-z_][A-Za-z0-9_]*\s*\()/\1${module}_pair\2/" \
    -e "s/\b($instances)\./\1.u_current./g" \
    "$source" > "$target"
  [ "$(grep -Ec "^\s*${module}_pair\b" "$target")" = "$count" ] \
    || stop "$source no longer holds $count instances of $module"
}

# ------------------------------------------------------------------------------
# Build, run and verdict
# ------------------------------------------------------------------------------
# build_bench NAME TOP FILE... builds one simulation into $build/NAME
build_bench() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$top" +define+FUNCTIONAL "$@" \
    --Mdir "$build/$name" -o "$top" > "$build/$name.build.log" 2>&1 \
    || { tail -30 "$build/$name.build.log"; stop "$name did not build"; }
}

# run_bench RUN BUILT TOP PLUSARG... runs $build/BUILT/TOP into $build/RUN.log
run_bench() {
  local run=$1 built=$2 top=$3 status=0
  shift 3
  (cd "$build" && "$build/$built/$top" "$@") > "$build/$run.log" 2>&1 || status=$?
  cat "$build/$run.log"
  if [ "$status" != 0 ]; then
    echo "stores $run: failed, the simulation exited with status $status" | tee -a "$build/$run.log"
  fi
}

# verdict EXPECTED LOG... passes when exactly EXPECTED pairs passed and
# every store was written, and changed, in one run or another
verdict() {
  local expected=$1 passed failed idle
  shift
  passed=$(cat "$@" | grep -Ec "^stores \S+: passed$" || true)
  failed=$(cat "$@" | grep -Ec "^stores \S+: failed" || true)
  idle=$(cat "$@" | awk '/^    [A-Za-z_]/ && NF == 3 && $2 ~ /^[0-9]+$/ {
                           written[$1] += $2; changed[$1] += $3 }
                         END { for (name in written) if (written[name] == 0 || changed[name] == 0)
                                 print name }')
  if [ -n "$idle" ]; then
    echo "$bench: never written or never changed: $(echo $idle)"
    failed=$((failed + 1))
  elif [ -z "$(cat "$@" | grep -E '^    [A-Za-z_]')" ]; then
    echo "$bench: no store counts were printed"
    failed=$((failed + 1))
  fi
  if [ "$passed" != "$expected" ] && [ "$failed" = 0 ]; then
    failed=1
  fi
  echo "$bench: $passed passed, $failed failed" | tee "$build/verdict.log"
  [ "$passed" = "$expected" ] && [ "$failed" = 0 ]
}
