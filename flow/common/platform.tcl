# ============================================================================
# platform.tcl : ASAP7 views, cell choices and wire values
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner reads all three threshold flavours, so that every netlist that
# synthesis can write links. The SRAM has one view, used at every corner.
proc liberty_files {platform corner} {
  set process [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach name [list \
        AO_${flavour}_${process}_nldm_211120.lib.gz \
        INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
        OA_${flavour}_${process}_nldm_211120.lib.gz \
        SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
        SEQ_${flavour}_${process}_nldm_220123.lib] {
      lappend files $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  return $files
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $block_lefs {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $platform $corner] {
    read_liberty -corner $corner $file
  }
  foreach lib [dict get $block_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# Repairs add no clock gates or flip-flops without a scan twin, and size
# scan flip-flops only within the rising-edge family (SDFHx1 to x4), which
# the slice's output registers need. The smallest drive strengths crowd the
# pins of M1 and are left out.
set_dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  SDFL*  ICG*  DFFHQx*  DFFLQ*  DHL*  DLL*
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# The kit's clock estimate is a thin lower layer. Trees are routed from M4 up,
# so they are estimated on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
