# Where a master is hardened, sourced by the flow scripts
# A build folder is named after the master and its parameters in the
# arrangement, so arrangements that use the same master share it. An
# arrangement with settings of its own (a folder under flow/) keeps its
# builds in a folder of that name.
master_params() {
  echo "source {$1/arrangements/$2.tcl}; puts [dict get \$parameters $3]" | tclsh
}

# arrangement_tag ARRANGEMENT: what an arrangement adds to the names of the
# judging's configurations and folders. A's carry none.
arrangement_tag() {
  [ "$1" = A ] || echo "$1"
}

# master_build ROOT ARRANGEMENT VARIANT MASTER: the master's build folder
master_build() {
  local own=""
  [ -d "$1/flow/$2" ] && own=$2/
  echo "$1/build/flow/$3/$own$4$(master_params "$1" "$2" "$4" | tr -d ' ')"
}

# master_results ROOT ARRANGEMENT VARIANT MASTER: its ORFS results folder
master_results() {
  echo "$(master_build "$@")/results/asap7/$4/$3"
}

# footprint_options ROOT ARRANGEMENT: the top generator's size options. An
# arrangement with settings of its own gives each master its width.
footprint_options() {
  local file=$1/flow/$2/footprint.mk
  if [ -f "$file" ]; then
    echo "-height $(sed -n 's/^FOOTPRINT_H *= *//p' "$file")" \
      "-width core=$(sed -n 's/^FOOTPRINT_W_core *= *//p' "$file")" \
      "-width l2slice=$(sed -n 's/^FOOTPRINT_W_l2slice *= *//p' "$file")"
  else
    file=$1/flow/footprint.mk
    echo "-width $(sed -n 's/^FOOTPRINT_W *= *//p' "$file") -height $(sed -n 's/^FOOTPRINT_H *= *//p' "$file")"
  fi
}

# rules_file ROOT ARRANGEMENT: the planner's rules for a full-size
# arrangement. They stay out of flow/<arrangement>/, whose files stamp the
# hardenings.
rules_file() {
  if [ -f "$1/flow/rules_$2.tcl" ]; then echo "$1/flow/rules_$2.tcl"; else echo "$1/flow/rules.tcl"; fi
}
