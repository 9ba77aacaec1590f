# Libraries of the layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Time at the slow corner, with the SRAMs' typical view
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Keep the repairs off the cells that the kit's flow bars
set_dont_use $::env(DONT_USE_CELLS)
