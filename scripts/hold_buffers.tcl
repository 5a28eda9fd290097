# Hold buffers of the top, and which of them the timing at hand still needs

# The repair names each hold buffer hold<N>; cells by other names (spare cells, the tree) are
# never counted here.
proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold\d+$} $name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
        ![$inst isDoNotTouch]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Early paths through hold buffers
# One path to each endpoint behind each buffer, at each scene. Returns a dict keyed by scene and
# endpoint and the buffers on the path, of {slack {buffer delay ...} startpoint} in ps, where each
# delay runs from the buffer's input to its output.
proc hold_buffer_paths {buffers scenes} {
  set is_hold [dict create]
  foreach buffer $buffers {
    dict set is_hold $buffer 1
  }
  set paths [dict create]
  foreach buffer $buffers {
    foreach scene $scenes {
      set ends [find_timing_paths -path_delay min -through [get_pins $buffer/Y] -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$slack > 1e6} {
          continue
        }
        set delays {}
        set previous 0.0
        foreach point [get_property $end points] {
          set arrival [expr {[$point arrival] * 1e12}]
          if {[regexp {^(hold\d+)/Y$} [get_full_name [$point pin]] -> cell] && [dict exists $is_hold $cell]} {
            lappend delays $cell [expr {$arrival - $previous}]
          }
          set previous $arrival
        }
        set start [get_full_name [[[$end path] start_path] pin]]
        dict set paths [list $scene [get_full_name [$end pin]] [dict keys $delays]] [list $slack $delays $start]
      }
    }
  }
  return $paths
}

# Buffers to keep
# A path that would stay at or above the margin with all its hold buffers taken out needs none of
# them. On the others, the buffers with the most delay are kept until the path has the delay it
# lacks, starting with the path that lacks most. A buffer that one path keeps counts on every
# other path through it. Returns the kept buffers.
proc needed_hold_buffers {paths margin} {
  set lacking {}
  dict for {key value} $paths {
    lassign $value slack delays
    set total [tcl::mathop::+ 0.0 {*}[dict values $delays]]
    set lack [expr {$margin - ($slack - $total)}]
    if {$lack > 0} {
      lappend lacking [list $lack $delays]
    }
  }
  set kept [dict create]
  foreach item [lsort -real -decreasing -index 0 $lacking] {
    lassign $item lack delays
    set have 0.0
    dict for {cell delay} $delays {
      if {[dict exists $kept $cell]} {
        set have [expr {$have + $delay}]
      }
    }
    foreach pair [lsort -real -decreasing -index 1 [lmap {cell delay} $delays {list $cell $delay}]] {
      if {$have >= $lack} {
        break
      }
      lassign $pair cell delay
      if {![dict exists $kept $cell]} {
        dict set kept $cell 1
        set have [expr {$have + $delay}]
      }
    }
  }
  return [dict keys $kept]
}

# How far the trim's estimate was off
# Before the removal, each endpoint's estimate is its worst slack with the delays of the removed
# buffers taken off its paths, and never above its present worst slack. After
# it, the endpoint's new slack is read again. Only endpoints
# whose estimate lies within the window above the margin are compared, since the guard serves
# those. Returns {count worst scene endpoint estimate slack}, where worst is the estimate less the
# slack, positive where the estimate was too kind.
proc trim_estimates {paths removed margin window} {
  set removed_set [dict create]
  foreach name $removed {
    dict set removed_set $name 1
  }
  set estimates [dict create]
  dict for {key value} $paths {
    lassign $key scene endpoint
    lassign $value slack delays
    set taken 0.0
    dict for {cell delay} $delays {
      if {[dict exists $removed_set $cell]} {
        set taken [expr {$taken + $delay}]
      }
    }
    set estimate [expr {$slack - $taken}]
    set point [list $scene $endpoint]
    if {![dict exists $estimates $point] || $estimate < [dict get $estimates $point]} {
      dict set estimates $point $estimate
    }
  }
  set near {}
  dict for {point estimate} $estimates {
    if {$estimate < $margin + $window} {
      lassign $point scene endpoint
      set slack [endpoint_hold_slack $endpoint $scene]
      if {$slack ne ""} {
        set estimate [expr {min($estimate, $slack)}]
      }
      lappend near $point $estimate
    }
  }
  return $near
}

proc endpoint_hold_slack {endpoint scene} {
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} {
    set object [get_ports -quiet $endpoint]
  }
  set ends [find_timing_paths -path_delay min -to $object -scenes $scene -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc trim_errors {near} {
  set worst [list -Inf - - - -]
  set count 0
  foreach {point estimate} $near {
    lassign $point scene endpoint
    set slack [endpoint_hold_slack $endpoint $scene]
    if {$slack eq ""} {
      continue
    }
    incr count
    if {$estimate - $slack > [lindex $worst 0]} {
      set worst [list [expr {$estimate - $slack}] $scene $endpoint $estimate $slack]
    }
  }
  return [concat $count $worst]
}
