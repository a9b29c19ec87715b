# Trial: the released row of banks at 506 rows and 3,542 sites (26,844 um2),
# the skid buffer in the channel between banks 2 and 3, under its pins, and
# the lanes over the width that it leaves. The spare clusters' control strip
# is drawn for the 506-row core in every trial.
s/^set core_rows .*/set core_rows            506/
s/^set core_sites .*/set core_sites           3542/
s/^set lane_band .*/set lane_band            {48.0 28.0 110.0 12.0}/
s/^set tree_band .*/set tree_band            {50.0 0.0 191.27 24.0}/
s/^    {rows   {u_src_buffer\.\*} .*/    {rows   {u_src_buffer.*}                                                {129.75 58.0 149.75 134.6}}/
s/^    {lookup {u_tag_lookup\.\*.*/    {lookup {u_tag_lookup.* u_miss_ctrl.* u_edge_input.* u_replay_queue.*} {0.0 0.0 48.0 50.6}}/
s/^set src_pin_width .*/set src_pin_width        44.0/
s/^set spare_control_boxes .*/set spare_control_boxes  {0.0 0.0 60.0 50.6 60.0 0.0 130.0 16.0 33.25 50.6 57.25 136.62}/
