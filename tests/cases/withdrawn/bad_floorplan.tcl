# ----------------------------------------------------------------------------
# bad_floorplan.tcl : planted floorplan naming the withdrawn SRAM
# ----------------------------------------------------------------------------
set bank [odb::dbBlock_findInst [ord::get_db_block] u_image/u_bank0/u_macro]
place_macro -macro_name u_image/u_bank0/u_macro -location {20 500} -orientation R0
set master [[ord::get_db] findMaster RM_IHPSG13_1P_1024X64_C2_BM_BIST]
