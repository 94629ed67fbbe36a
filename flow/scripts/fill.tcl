# Fill every gap in the rows
# The platform's decap and fill cells in both threshold voltages, since the
# placer fills each gap with cells of its neighbours' implant. The decaps carry
# M1 inside the cell, so they are placed before detailed routing, which then
# routes around them; the finishing stage fills only what an ECO left open.
proc fill_rows {} {
    set fill_cells {}
    foreach vt {L SL} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            set master ${name}_ASAP7_75t_$vt
            if {[[ord::get_db] findMaster $master] eq "NULL"} {
                error "fill cell $master is not in the database"
            }
            lappend fill_cells $master
        }
    }
    filler_placement $fill_cells
    global_connect
}
