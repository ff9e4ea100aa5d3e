# ACCESS ERROR FLAG ON SPARE CELLS
# The connections of the metal-only change, from the plan that the count writes. The flip-flop stores the
# complement of access_error_q, so that its QN is the flag itself:
#   access_decode_flag_n = NAND2(STATUS decode, flag)
#   access_status_clear  = NOR2(NAND(rst_fab_n, load), access_decode_flag_n), a legal STATUS read in reset-free
#                          operation that returns the flag, and 0 at every other edge
#   access_keep          = NOR2(rst_fab_n inverted, access_status_clear)
#   access_next_n        = AOI22(rst_fab_n, first ERROR cycle, flag, access_keep), the complement of the
#                          next flag: reset first, then set, then clear
#   access_hrdata_4      = XOR2(old hrdata_q[4] input, access_status_clear), since that input is 0 at a STATUS read
# Every net that gains or loses a pin is recorded in access_touched.

proc access_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} { error "access edits: no [string tolower $kind] $name" }
  return $object
}

proc access_pin {inst pin} {
  set iterm [[access_object Inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "access edits: $inst has no pin $pin" }
  return $iterm
}

# The spare gates are dont_touch, which also bars new connections, so the flag is lifted for the edit
# and set again after it.
proc access_connect {inst pin net} {
  global access_touched
  set iterm [access_pin $inst $pin]
  set cell [$iterm getInst]
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set access_touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set access_touched [$net getName] $net
  $cell setDoNotTouch $kept
}

proc access_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "access edits: net $name already exists" }
  return [odb::dbNet_create $block $name]
}

proc access_apply_plan {} {
  global access_flop access_net access_hrdata access_spare access_scan_previous access_scan_enable \
    access_scan_load access_touched
  set access_touched {}

  # NETS OF THE RELEASE
  foreach key {set reset reset_n decode reset_load_n} {
    set existing($key) [access_object Net $access_net($key)]
  }
  set hrdata_input [[access_pin $access_hrdata D] getNet]
  set scan_link [[access_pin $access_scan_previous QN] getNet]
  set scan_enable [access_object Net $access_scan_enable]
  lassign $access_scan_load scan_load_inst scan_load_pin
  if {[[access_pin $scan_load_inst $scan_load_pin] getNet] ne $scan_link} {
    error "access edits: $scan_load_inst/$scan_load_pin is not on the QN net of $access_scan_previous"
  }

  # SPARES STILL FREE
  set tie [[access_pin $access_flop D] getNet]
  if {![string match spare_*_low [$tie getName]]} { error "access edits: $access_flop/D is not on a tie net" }
  foreach role [array names access_spare] {
    foreach iterm [[access_object Inst $access_spare($role)] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        error "access edits: $access_spare($role)/[[$iterm getMTerm] getName] is not on $tie"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        error "access edits: $access_spare($role) already drives [[$iterm getNet] getName]"
      }
    }
  }

  # NEW NETS
  foreach name {access_error access_decode_flag_n access_status_clear access_keep access_next_n access_hrdata_4} {
    set new($name) [access_new_net $name]
  }

  # FLAG LOGIC
  access_connect $access_spare(nand2_0) A $existing(decode)
  access_connect $access_spare(nand2_0) B $new(access_error)
  access_connect $access_spare(nand2_0) Y $new(access_decode_flag_n)
  access_connect $access_spare(nor2_0) A $existing(reset_load_n)
  access_connect $access_spare(nor2_0) B $new(access_decode_flag_n)
  access_connect $access_spare(nor2_0) Y $new(access_status_clear)
  access_connect $access_spare(nor2_1) A $existing(reset_n)
  access_connect $access_spare(nor2_1) B $new(access_status_clear)
  access_connect $access_spare(nor2_1) Y $new(access_keep)
  access_connect $access_spare(aoi22) A1 $existing(reset)
  access_connect $access_spare(aoi22) A2 $existing(set)
  access_connect $access_spare(aoi22) B1 $new(access_error)
  access_connect $access_spare(aoi22) B2 $new(access_keep)
  access_connect $access_spare(aoi22) Y $new(access_next_n)

  # READ DATA BIT 4
  access_connect $access_spare(xor2) A $hrdata_input
  access_connect $access_spare(xor2) B $new(access_status_clear)
  access_connect $access_spare(xor2) Y $new(access_hrdata_4)
  access_connect $access_hrdata D $new(access_hrdata_4)

  # FLIP-FLOP AND SCAN SPLICE
  # The buffers of the opened hop stay between the spare and the next flip-flop, where the long wire is.
  access_connect $access_flop D $new(access_next_n)
  access_connect $access_flop QN $new(access_error)
  access_connect $access_flop SI $scan_link
  access_connect $access_flop SE $scan_enable
  access_connect $scan_load_inst $scan_load_pin $new(access_error)

  set names [lsort [dict keys $access_touched]]
  puts "access edits: [llength [array names access_spare]] spare gates and $access_flop connected, [llength $names] nets touched"
  puts "access edits: nets touched: $names"
  return $names
}
