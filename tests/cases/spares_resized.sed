# expect: spare_c00_inv0 is INVx2_ASAP7_75t_R (target INVx1_ASAP7_75t_R)
# The first inverter of spare cluster 00 is resized in the layout.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- spare_c00_inv0 \)INVx1_/\1INVx2_/
