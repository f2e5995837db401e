# pvpu_top.sdc for the 1351.68 MHz grade
set grade_file flow/sdc/pvpu_grade_1352.sdc
source flow/sdc/pvpu_top.sdc
