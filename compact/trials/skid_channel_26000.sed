# Trial: the released row of banks at 498 rows and 3,486 sites (26,013 um2),
# the skid buffer in the channel between banks 2 and 3 and the source row pins
# over 44 um. The spare clusters' control strip is drawn for the 506-row core
# in every trial.
s/^set core_rows .*/set core_rows            498/
s/^set core_sites .*/set core_sites           3486/
s/^set lane_band .*/set lane_band            {48.0 30.0 110.0 11.0}/
s/^set tree_band .*/set tree_band            {50.0 0.0 188.24 22.0}/
s/^    {rows   {u_src_buffer\.\*} .*/    {rows   {u_src_buffer.*}                                                {129.75 56.0 149.75 132.4}}/
s/^    {lookup {u_tag_lookup\.\*.*/    {lookup {u_tag_lookup.* u_miss_ctrl.* u_edge_input.* u_replay_queue.*} {0.0 0.0 48.0 48.4}}/
s/^set src_pin_width .*/set src_pin_width        44.0/
s/^set spare_control_boxes .*/set spare_control_boxes  {0.0 0.0 60.0 50.6 60.0 0.0 130.0 16.0 33.25 50.6 57.25 136.62}/
