#!/usr/bin/env tclsh
# Writes the scan flush testbench for a stitched netlist from the chain reports of scan stitching:
#   tclsh tests/scan/scan_flush.tcl TOP OUTPUT.sv CHAINS[@OFFSET,..] ..
# A report given with offsets is that of a partition placed so many scan bits up, once for each offset.

lassign $argv top output
set reports [lrange $argv 2 end]
if {$top eq "" || $output eq "" || [llength $reports] == 0} {
  puts stderr "usage: tclsh tests/scan/scan_flush.tcl TOP OUTPUT.sv CHAINS\[@OFFSET,..\] .."
  exit 2
}

# Chains: scan bit, clock port and length
set chains {}
set clocks {}
foreach report $reports {
  set offsets 0
  if {[regexp {^(.*)@([0-9,]+)$} $report -> report offset_list]} {
    set offsets [split $offset_list ,]
  }
  set file [open $report]
  set found 0
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "chain"} {
      continue
    }
    lassign $line - bit - - clock length
    if {![string is integer -strict $bit] || ![string is integer -strict $length] || $length < 1} {
      error "$report: unreadable chain line: $line"
    }
    foreach offset $offsets {
      lappend chains [expr {$bit + $offset}] $clock $length
    }
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
    incr found
  }
  close $file
  if {$found == 0} {
    error "$report: no chain"
  }
}

set width 0
set longest 0
foreach {bit clock length} $chains {
  set width [expr {max($width, $bit + 1)}]
  set longest [expr {max($longest, $length)}]
}
set lengths [lrepeat $width 0]
foreach {bit clock length} $chains {
  if {[lindex $lengths $bit] != 0} {
    error "scan bit $bit has two chains"
  }
  lset lengths $bit $length
}

set connections [list ".scan_en (scan_en)" ".scan_in (scan_in)" ".scan_out (scan_out)"]
foreach clock $clocks {
  lappend connections ".$clock (clk)"
}

set tb [open $output w]
puts $tb "// Scan flush testbench of $top, written by tests/scan/scan_flush.tcl from [join $reports {, }]"
puts $tb {`timescale 1ns/1ps}
puts $tb ""
puts $tb "module scan_flush_tb;"
puts $tb ""
puts $tb "  localparam int WIDTH = $width;"
puts $tb "  localparam int CYCLES = [expr {2 * $longest + 8}];"
puts $tb "  localparam int LENGTH \[WIDTH\] = '{[join $lengths {, }]};"
puts $tb {
  // Every clock runs at the 100 MHz shift rate, in phase
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  logic             sent [WIDTH][$];
  int               errors = 0;
  int               checked = 0;
}
puts $tb "  $top dut ("
puts $tb "    [join $connections ",\n    "]"
puts $tb "  );"
puts $tb {
  // Each stage stores the inverse of its SI, so a chain of L flops hands
  // out at scan_out what went in at scan_in L edges before, inverted if L
  // is odd. The first L - 1 edges show the state that was there before.
  initial begin
    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (LENGTH[bit_index] > 0) begin
          scan_in[bit_index] = 1'($urandom);
          sent[bit_index].push_back(scan_in[bit_index]);
        end
      end
      @(posedge clk);
      #1;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (LENGTH[bit_index] > 0 && edge_count >= LENGTH[bit_index] - 1) begin
          automatic logic expected = sent[bit_index][edge_count - LENGTH[bit_index] + 1] ^ 1'(LENGTH[bit_index] % 2);
          checked++;
          if (scan_out[bit_index] !== expected) begin
            if (errors < 20)
              $display("scan_out[%0d] after edge %0d: %b, expected %b", bit_index, edge_count, scan_out[bit_index], expected);
            errors++;
          end
        end
      end
    end
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      if (LENGTH[bit_index] > 0)
        $display("chain %0d: %0d flops", bit_index, LENGTH[bit_index]);
    if (errors > 0 || checked == 0)
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d bits wrong", errors, checked);
    $display("SCAN FLUSH PASS: %0d bits through every chain", checked);
    $finish;
  end

endmodule}
close $tb
