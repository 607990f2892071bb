# ============================================================================
# mutant_proof.tcl
# Equivalence proofs of the surviving control mutants
# ============================================================================

proc fail {message} {
  puts "FAIL mutant_proof: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc elapsed {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

foreach tool {yosys sby yices-smt2 sed timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "tool $tool not found"
  }
}

# MUTANT_EDIT holds pairs of a proof name and the sed file that stands in
# for its committed edit
set work    [setting MUTANT_WORK ""]
set only    [setting MUTANT_ONLY ""]
set timeout [setting MUTANT_TIMEOUT 1800]
set replace [setting MUTANT_EDIT ""]
if {$work eq ""} {
  fail "MUTANT_WORK must be given"
}
if {[llength $replace] % 2} {
  fail "MUTANT_EDIT must hold pairs of a proof name and a sed file"
}
if {![file isdirectory rtl] || ![file isdirectory tests/cases/mutant_proof]} {
  fail "run from the repository root"
}
file mkdir $work
set work [file normalize $work]
set cases [file normalize tests/cases/mutant_proof]
set total_start [clock milliseconds]

# ============================================================================
# Proofs
# ============================================================================

# Name, mutated module, and the sources beside the original and the mutant
set proofs {
  register_bank register_bank {
    rtl/dfe_pkg.sv rtl/clock_gate.sv tb/xsim/icg_models.v rtl/register_bank.sv
    rtl/lms_step.sv rtl/lms_accumulator.sv rtl/lms_engine.sv
  }
  delay_search delay_search {
    rtl/dfe_pkg.sv rtl/clock_gate.sv tb/xsim/icg_models.v rtl/sram_256x128.sv
    rtl/sram_256x64.sv rtl/search_correlator.sv rtl/search_best.sv rtl/delay_search.sv
  }
}

set names {}
foreach {name module sources} $proofs {
  lappend names $name
}
foreach {name edit} $replace {
  if {$name ni $names} {
    fail "MUTANT_EDIT names $name, not one of $names"
  }
}
if {$only ne ""} {
  foreach name $only {
    if {$name ni $names} {
      fail "MUTANT_ONLY names $name, not one of $names"
    }
  }
}

set results {}
foreach {name module sources} $proofs {
  if {$only ne "" && $name ni $only} {
    continue
  }
  set start [clock milliseconds]
  set edit $cases/$name.sed
  if {[dict exists $replace $name]} {
    set edit [file normalize [dict get $replace $name]]
    puts "mutant_proof: $name edited by $edit"
  }
  set harness_files [list $cases/$name.sby $cases/${name}_proof.sv $cases/proof_clock.v]
  if {$name eq "delay_search"} {
    lappend harness_files $cases/memory_models.v
  }
  foreach file [concat $sources $harness_files $edit] {
    if {![file readable $file]} {
      fail "no file $file"
    }
  }

  # Fresh folder with flat copies, as the sby file names them
  set folder $work/$name
  file delete -force $folder
  file mkdir $folder
  foreach file [concat $sources $harness_files] {
    file copy $file $folder/
  }

  # Mutant from the original by the edit, renamed so both can be read
  set original rtl/$module.sv
  set mutant $folder/${module}_mutant.sv
  if {[catch {exec sed -f $edit $original > $mutant} message]} {
    fail "$name: sed failed on $original: $message"
  }
  set original_text [read_file $original]
  set mutant_text [read_file $mutant]
  if {[regsub -line "^module ${module}_mutant\$" $mutant_text "module $module" renamed_text] != 1} {
    fail "$name: the edit did not rename module $module to ${module}_mutant once"
  }
  if {$renamed_text eq $original_text} {
    fail "$name: the edit changed nothing but the module name ($edit)"
  }

  # Proof, run in the folder where sby finds its files
  set log $folder/sby.log
  set code 0
  set root [pwd]
  cd $folder
  if {[catch {exec env TMPDIR=/tmp timeout $timeout sby -f $name.sby >& $log}]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      fail "$name: sby did not run: $::errorCode (log $log)"
    }
    set code [lindex $::errorCode 2]
  }
  cd $root
  if {$code == 124} {
    fail "$name: proof timed out after $timeout s, undecided (log $log)"
  }

  # Verdict from sby's summary lines, every one of them known
  set verdict ""
  set passed {}
  set failed {}
  set notes {}
  foreach line [split [read_file $log] \n] {
    if {![regexp {^SBY\s+\S+\s+\[[^\]]+\]\s+(summary|DONE)(.*)$} $line -> kind text]} {
      continue
    }
    set text [string trim $text]
    if {$kind eq "DONE"} {
      if {![regexp {^\((\w+), rc=(\d+)\)$} $text -> verdict rc]} {
        fail "$name: unparsed line: $line"
      }
    } elseif {[regexp {^: Elapsed (clock|process) time} $text]} {
      continue
    } elseif {[regexp {^: engine_0 \(smtbmc yices\) returned (\w+) for (basecase|induction)$} $text -> status part]} {
      if {$status eq "pass"} {
        lappend passed $part
      } else {
        lappend failed "$part $status"
      }
    } elseif {[regexp {^: (successful proof by k-induction\.|engine_0 did not produce any traces)$} $text]} {
      continue
    } elseif {[regexp {^: (counterexample trace.*|  failed assertion .*)$} $text -> note]} {
      lappend notes [string trim $note]
    } else {
      fail "$name: unparsed line: $line"
    }
  }
  foreach note $notes {
    puts "mutant_proof: $name $note"
  }
  set seconds [elapsed $start]
  if {$verdict eq "PASS" && $code == 0 && [lsort $passed] eq {basecase induction} && $failed eq ""} {
    puts "mutant_proof: $name equivalent, k-induction closed, $seconds s"
    lappend results $name pass
  } elseif {"basecase FAIL" in $failed} {
    puts "mutant_proof: $name not equivalent, counterexample from the start state, $seconds s (log $log)"
    lappend results $name counterexample
  } elseif {"induction FAIL" in $failed} {
    puts "mutant_proof: $name undecided, the induction did not close, $seconds s (log $log)"
    lappend results $name undecided
  } else {
    puts "mutant_proof: $name undecided, sby ended $verdict with exit code $code, $seconds s (log $log)"
    lappend results $name undecided
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$results eq ""} {
  fail "no proof was run"
}
set open {}
foreach {name result} $results {
  if {$result ne "pass"} {
    lappend open "$name $result"
  }
}
puts "mutant_proof: [elapsed $total_start] s in all"
if {$open ne ""} {
  puts "FAIL mutant_proof: [join $open {, }]"
  exit 1
}
puts "PASS mutant_proof: [join [dict keys $results] { and }] mutants equal to the original at every output"
