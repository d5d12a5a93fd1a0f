# LIBRARIES
proc liberty_files {corner flavors} {
    global platform
    set tag [dict get {ss SS ff FF tt TT} $corner]
    set files {}
    foreach flavor $flavors {
        set vt [dict get {L LVT R RVT SL SLVT} $flavor]
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

# SRAMs have one typical view for every corner.
proc macro_liberty_files {} {
    global platform macros
    set files {}
    foreach macro $macros {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    return $files
}

proc partition_liberty_files {corner} {
    global partitions
    set files {}
    foreach partition $partitions {
        lappend files build/$partition/views/${partition}_$corner.lib
    }
    return $files
}

proc lef_files {} {
    global platform macros partitions
    set files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavor {L R SL} {
        lappend files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macros {
        lappend files $platform/lef/$macro.lef
    }
    foreach partition $partitions {
        lappend files build/$partition/views/$partition.lef
    }
    return $files
}
