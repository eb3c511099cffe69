# standard cells in each stage's database, well taps, end caps and fill left out
puts [format "%-16s %8s %8s %8s %8s" database cells buffers "hold bufs" "clock"]
foreach path $::env(COUNTED_DBS) {
  if {![file readable $path]} {
    puts "error: cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set buffers 0
  set holds 0
  set clock 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match ENDCAP* [$master getType]] || [string match PHY_EDGE_* [$inst getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
    if {[regexp {^(clkbuf|clk_|clkload)} [$inst getName]] || [string match ICG* [$master getName]]} {
      incr clock
    }
  }
  puts [format "%-16s %8d %8d %8d %8d" [file tail $path] $cells $buffers $holds $clock]
  odb::dbDatabase_destroy $db
}
