# Sequential libraries without the clock gates' condition

# The kit lets a clock gate's clock through only "when ENA or SE", which a
# timer can read as no edge once test_mode holds SE at 1, so the registers
# behind the gates go untimed in shift. The sign-off reads the gates
# without the condition, and the scripts that are compared with it read
# copies made here. Every other library is returned as it is.
proc clock_gate_copies {libs folder} {
    file mkdir $folder
    lmap lib $libs {
        if {![string match *_SEQ_* [file tail $lib]]} {
            set lib
        } else {
            set file [open $lib]
            set text [read $file]
            close $file
            set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {!$count} { error "no clock gate condition found in $lib" }
            set copy $folder/[file tail $lib]
            set file [open $copy w]
            puts -nonewline $file $text
            close $file
            set copy
        }
    }
}
