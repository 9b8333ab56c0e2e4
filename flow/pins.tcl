# Pin plan: input port west, output port east, ring north, clocks and test south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

# Input stream, west, level with the parser
set_io_pin_constraint -region left:[span [expr {0.15 * $height}] [expr {0.75 * $height}]] \
  -pin_names [port_names {in_*}]

# Output stream, east, beside the output registers
set_io_pin_constraint -region right:[span [expr {0.10 * $height}] [expr {0.90 * $height}]] \
  -pin_names [port_names {out_*}]

# Register ring, north, over the ring node and register bank
set_io_pin_constraint -region top:[span [expr {0.35 * $width}] [expr {0.50 * $width}]] \
  -pin_names [port_names {ring_in_* ring_out_*}]

# Clock, divider alignment and resets, south, under the cipher. clk_core
# comes first, so that the divider and the div_sync register sit at the pin.
set_io_pin_constraint -region bottom:[span [expr {0.30 * $width}] [expr {0.33 * $width}]] \
  -pin_names [port_names {clk_core div_sync}]
set_io_pin_constraint -region bottom:[span [expr {0.33 * $width}] [expr {0.40 * $width}]] \
  -pin_names [port_names {rst_n ring_rst_n ring_clk}]

# Scan and test, south
set_io_pin_constraint -region bottom:[span [expr {0.10 * $width}] [expr {0.30 * $width}]] \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
