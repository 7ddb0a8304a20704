#!/usr/bin/env tclsh
# Scan shift through every chain of a stitched netlist

proc fail {text} {
    puts "SCAN SHIFT FAIL: $text"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: check_scan_shift.tcl NETLIST BUILD_DIR"
}
lassign $argv netlist_path build_dir
foreach name {CHECK_SIMULATOR CHECK_CELL_MODELS CHECK_TIMEOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set simulator $::env(CHECK_SIMULATOR)
set cell_models $::env(CHECK_CELL_MODELS)
set timeout $::env(CHECK_TIMEOUT)
set extra_shifts 64
set seed 1

# Netlist text
if {![file readable $netlist_path]} {
    fail "cannot read $netlist_path"
}
set handle [open $netlist_path]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
regsub -all {\(\*.*?\*\)} $text " " text

set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S}
set tokens [regexp -all -inline -- $token_pattern $text]
unset text

# Statements, each a token list without its semicolon
set statements {}
set current {}
foreach token $tokens {
    if {$token eq ";"} {
        lappend statements $current
        set current {}
    } elseif {$token eq "endmodule"} {
        if {[llength $current] > 0} {
            fail "unparsed text before endmodule: [lrange $current 0 20]"
        }
        lappend statements endmodule
    } else {
        lappend current $token
    }
}
unset tokens
if {[llength $current] > 0} {
    fail "unparsed text at the end: [lrange $current 0 20]"
}

proc lookup {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc identifier {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $token]} {
        fail "unparsed name: $token"
    }
    return $token
}

# Declarations, with an empty range for a scalar
set ranges [dict create]
set directions [dict create]
set port_order {}
set module_name ""
set module_count 0
set instance_statements {}
set assign_statements {}

foreach statement $statements {
    set keyword [lindex $statement 0]
    switch -- $keyword {
        module {
            incr module_count
            if {$module_count > 1} {
                fail "more than one module: the netlist must be flat"
            }
            set module_name [identifier [lindex $statement 1]]
            set ports [lrange $statement 2 end]
            if {[lindex $ports 0] ne "(" || [lindex $ports end] ne ")"} {
                fail "unparsed module header: [lrange $statement 0 20]"
            }
            foreach token [lrange $ports 1 end-1] {
                if {$token ne ","} {
                    lappend port_order [identifier $token]
                }
            }
        }
        input - output - inout - wire {
            set rest [lrange $statement 1 end]
            if {[lindex $rest 0] eq "wire"} {
                set rest [lrange $rest 1 end]
            }
            set range {}
            if {[lindex $rest 0] eq "\["} {
                if {![regexp {^\[ ([0-9]+) : ([0-9]+) \]$} [join [lrange $rest 0 4] " "] -> msb lsb]} {
                    fail "unparsed range: $statement"
                }
                set range [list $msb $lsb]
                set rest [lrange $rest 5 end]
            }
            foreach token $rest {
                if {$token eq ","} {
                    continue
                }
                set name [identifier $token]
                dict set ranges $name $range
                if {$keyword ne "wire"} {
                    dict set directions $name $keyword
                }
            }
        }
        assign {
            lappend assign_statements $statement
        }
        endmodule {}
        default {
            lappend instance_statements $statement
        }
    }
}
unset statements
if {$module_name eq ""} {
    fail "no module in $netlist_path"
}

# Expression to a list of bits
proc expression_bits {tokens} {
    set bits {}
    set count [llength $tokens]
    if {[lindex $tokens 0] eq "\{"} {
        if {[lindex $tokens end] ne "\}"} {
            return -code error "unclosed concatenation"
        }
        set parts [lrange $tokens 1 end-1]
        set part {}
        foreach token [concat $parts ,] {
            if {$token eq ","} {
                lappend bits {*}[expression_bits $part]
                set part {}
            } else {
                lappend part $token
            }
        }
        return $bits
    }
    set first [lindex $tokens 0]
    if {[regexp {^([0-9]+)'[sS]?([bB])([01xXzZ_]+)$} $first -> width base digits]} {
        if {$count != 1} {
            return -code error "unparsed constant"
        }
        set digits [string map {_ ""} $digits]
        set digits [string range [string repeat 0 $width]$digits end-[expr {$width - 1}] end]
        foreach digit [split $digits ""] {
            lappend bits "1'b[string tolower $digit]"
        }
        return $bits
    }
    set name [identifier $first]
    if {$count == 1} {
        set range [lookup $::ranges $name {}]
        if {$range eq {}} {
            return [list $name]
        }
        lassign $range msb lsb
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
            lappend bits "$name\[$bit\]"
            if {$bit == $lsb} {
                break
            }
        }
        return $bits
    }
    set select [join [lrange $tokens 1 end] " "]
    if {[regexp {^\[ ([0-9]+) \]$} $select -> bit]} {
        return [list "$name\[$bit\]"]
    }
    if {[regexp {^\[ ([0-9]+) : ([0-9]+) \]$} $select -> msb lsb]} {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
            lappend bits "$name\[$bit\]"
            if {$bit == $lsb} {
                break
            }
        }
        return $bits
    }
    return -code error "unparsed expression"
}

# Aliases from assign statements, right side to left side
set aliases [dict create]
foreach statement $assign_statements {
    set equal [lsearch -exact $statement =]
    if {$equal < 2} {
        fail "unparsed assign: $statement"
    }
    if {[catch {
        set left [expression_bits [lrange $statement 1 [expr {$equal - 1}]]]
        set right [expression_bits [lrange $statement [expr {$equal + 1}] end]]
    } message]} {
        fail "unparsed assign ($message): $statement"
    }
    if {[llength $left] != [llength $right]} {
        fail "assign of unequal widths: $statement"
    }
    foreach target $left source $right {
        dict lappend aliases $source $target
    }
}

# Instances: the single-bit pins of scan flops, buffers and inverters
set scan_flops [dict create]
set loads [dict create]
set instance_count 0
foreach statement $instance_statements {
    if {[lindex $statement 2] ne "(" || [lindex $statement end] ne ")"} {
        fail "unparsed statement: [lrange $statement 0 20]"
    }
    set master [identifier [lindex $statement 0]]
    set instance [identifier [lindex $statement 1]]
    incr instance_count
    set pins [dict create]
    set body [lrange $statement 3 end-1]
    set index 0
    set length [llength $body]
    while {$index < $length} {
        if {[lindex $body $index] ne "." || [lindex $body [expr {$index + 2}]] ne "("} {
            fail "unparsed connection in $instance: [lrange $body $index [expr {$index + 8}]]"
        }
        set pin [identifier [lindex $body [expr {$index + 1}]]]
        set depth 0
        set start [expr {$index + 3}]
        for {set end [expr {$index + 2}]} {$end < $length} {incr end} {
            set token [lindex $body $end]
            if {$token eq "("} {
                incr depth
            } elseif {$token eq ")"} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        if {$depth != 0} {
            fail "unbalanced connection in $instance"
        }
        set expression [lrange $body $start [expr {$end - 1}]]
        if {[llength $expression] == 0} {
            set bits {}
        } elseif {[catch {expression_bits $expression} bits]} {
            fail "unparsed connection $instance/$pin ($bits): $expression"
        }
        dict set pins $pin $bits
        set index [expr {$end + 1}]
        if {$index < $length} {
            if {[lindex $body $index] ne ","} {
                fail "unparsed connection list in $instance"
            }
            incr index
        }
    }

    if {[regexp {^SDF[HL]x[0-9p]+_ASAP7_75t_(R|L|SL)$} $master]} {
        foreach pin {SI QN} {
            if {[llength [lookup $pins $pin {}]] != 1} {
                fail "scan flop $instance has no single net on $pin"
            }
        }
        dict set scan_flops $instance [lindex [dict get $pins QN] 0]
        dict lappend loads [lindex [dict get $pins SI] 0] [list flop $instance]
    } elseif {[regexp {^(BUF|HB|INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
        if {[llength [lookup $pins A {}]] != 1 || [llength [lookup $pins Y {}]] != 1} {
            continue
        }
        set inverting [expr {$kind in {INV CKINVDC}}]
        dict lappend loads [lindex [dict get $pins A] 0] [list gate $instance [lindex [dict get $pins Y] 0] $inverting]
    }
}
unset instance_statements

# Chains
foreach port {scan_in scan_out} {
    if {![dict exists $ranges $port] || [dict get $ranges $port] eq {}} {
        fail "no $port bus in $module_name"
    }
}
lassign [dict get $ranges scan_in] msb lsb
if {$lsb != 0 || [dict get $ranges scan_out] ne [list $msb 0]} {
    fail "scan_in and scan_out must both run from \[N:0\]"
}
set chain_count [expr {$msb + 1}]

# Scan inputs and scan outputs reached through buffers and inverters
proc reach {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current parity
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        if {[regexp {^scan_out\[([0-9]+)\]$} $current -> chain]} {
            lappend found [list port $chain $parity]
        }
        foreach alias [lookup $::aliases $current {}] {
            lappend pending [list $alias $parity]
        }
        foreach load [lookup $::loads $current {}] {
            if {[lindex $load 0] eq "flop"} {
                lappend found [list flop [lindex $load 1] $parity]
            } else {
                lassign $load kind instance output inverting
                lappend pending [list $output [expr {$parity ^ $inverting}]]
            }
        }
    }
    return $found
}

set chain_lengths {}
set chain_parities {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set parity 0
    set length 0
    set last "scan_in\[$chain\]"
    while {1} {
        set found [reach $net]
        if {[llength $found] == 0} {
            fail "chain $chain stops after $last"
        }
        if {[llength $found] > 1} {
            fail "chain $chain forks after $last: $found"
        }
        lassign [lindex $found 0] kind name path_parity
        if {$kind eq "port"} {
            if {$name != $chain} {
                fail "chain $chain ends at scan_out\[$name\]"
            }
            set parity [expr {$parity ^ $path_parity}]
            break
        }
        if {[dict exists $chained $name]} {
            fail "chain $chain meets $name a second time"
        }
        dict set chained $name $chain
        # Each flop shifts its scan input out inverted on QN
        set parity [expr {$parity ^ $path_parity ^ 1}]
        incr length
        set last $name
        set net [dict get $scan_flops $name]
    }
    if {$length == 0} {
        fail "chain $chain holds no scan flop"
    }
    lappend chain_lengths $length
    lappend chain_parities $parity
    puts "chain $chain: $length flops, [expr {$parity ? "inverting" : "not inverting"}]"
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
puts "$instance_count instances, [dict size $scan_flops] scan flops, $unchained on no chain"

# Harness
file mkdir $build_dir
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shifts [expr {$longest + $extra_shifts}]
set harness [file join $build_dir check_scan_shift_harness.sv]
set handle [open $harness w]
puts $handle "// Generated by scripts/check_scan_shift.tcl from $netlist_path"
puts $handle "`timescale 1ns / 1ps"
puts $handle ""
puts $handle "module check_scan_shift_harness;"
puts $handle ""
puts $handle "  localparam int CHAINS = $chain_count;"
puts $handle "  localparam int SHIFTS = $shifts;"
puts $handle "  localparam int LENGTH \[CHAINS\] = '{[join $chain_lengths {, }]};"
puts $handle "  localparam bit INVERTING \[CHAINS\] = '{[join $chain_parities {, }]};"
puts $handle ""
set connections {}
foreach port $port_order {
    if {![dict exists $directions $port]} {
        fail "port $port has no direction"
    }
    set range [dict get $ranges $port]
    set width [expr {$range eq {} ? "" : "\[[lindex $range 0]:[lindex $range 1]\] "}]
    if {[dict get $directions $port] eq "output"} {
        puts $handle "  wire $width$port;"
    } else {
        set value "'0"
        switch -- $port {
            clk - rst_n - scan_en - test_mode - scan_in {
                set value ""
            }
        }
        if {$value eq ""} {
            puts $handle "  logic $width$port;"
        } else {
            puts $handle "  logic $width$port = $value;"
        }
    }
    lappend connections "    .$port\($port\)"
}
foreach port {clk scan_en} {
    if {[lookup $directions $port ""] ne "input"} {
        fail "no input $port"
    }
}
puts $handle ""
puts $handle "  $module_name dut ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle ""
set harness_body {
  // Shift clock of 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  bit pattern [CHAINS][SHIFTS];
  int errors = 0;

  initial begin
    void'($urandom(@SEED@));
    foreach (pattern[chain, step]) begin
      pattern[chain][step] = $urandom_range(1);
    end
    scan_en = 1'b1;
    @TEST_MODE@
    @RESET@
    for (int step = 0; step < SHIFTS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][step];
      end
      @(posedge clk);
      @(negedge clk);
      // After this edge the last flop of a chain holds the bit that entered LENGTH - 1 edges earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= LENGTH[chain] - 1) begin
          automatic logic expected = pattern[chain][step - LENGTH[chain] + 1] ^ INVERTING[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("SCAN SHIFT: chain %0d, shift %0d: scan_out is %b, expected %b", chain, step, scan_out[chain], expected);
            end
          end
        end
      end
    end
    if (errors > 0) begin
      $display("SCAN SHIFT: %0d wrong bits", errors);
      $display("SCAN SHIFT FAIL");
      $error("wrong bits at the scan outputs");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
    end
    $finish;
  end

endmodule}
set test_mode_line [expr {[dict exists $directions test_mode] ? "test_mode = 1'b1;" : ""}]
set reset_line [expr {[dict exists $directions rst_n] ? "rst_n = 1'b1;" : ""}]
puts $handle [string map [list @SEED@ $seed @TEST_MODE@ $test_mode_line @RESET@ $reset_line] $harness_body]
close $handle

# Simulation
set file_list [file join $build_dir check_scan_shift.f]
set handle [open $file_list w]
foreach model $cell_models {
    if {![file readable $model]} {
        fail "cannot read cell model $model"
    }
    puts $handle [file normalize $model]
}
foreach model [lookup [array get ::env] CHECK_MACRO_MODELS ""] {
    if {![file readable $model]} {
        fail "cannot read macro model $model"
    }
    puts $handle [file normalize $model]
}
puts $handle [file normalize $netlist_path]
puts $handle [file normalize $harness]
close $handle

set command [string map [list @FILES@ $file_list @TOP@ check_scan_shift_harness] $simulator]
set log [file join $build_dir check_scan_shift.log]
set status [catch {exec timeout $timeout {*}$command > $log 2>@1} message options]
set lines [split [string trim [read [set handle [open $log]]]] "\n"]
close $handle
foreach line $lines {
    if {[string match "SCAN SHIFT*" $line]} {
        puts $line
    }
}
if {$status != 0} {
    set code [lindex [lookup $options -errorcode {NONE}] 2]
    if {$code eq "124"} {
        fail "simulation timed out after $timeout s (log $log)"
    }
    fail "simulation exited with an error (log $log)"
}
if {[llength [lsearch -all $lines "SCAN SHIFT PASS*"]] != 1 || [llength [lsearch -all $lines "SCAN SHIFT FAIL*"]] != 0} {
    fail "no pass line in the simulation log $log"
}
puts "SCAN SHIFT PASSED: $chain_count chains of [tcl::mathfunc::min {*}$chain_lengths] to $longest flops"
