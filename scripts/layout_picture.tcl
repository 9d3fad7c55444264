# Picture of a layout for the README, without the supply nets
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
save_image -width 760 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
