# Trial: skid_band_26000 with the source row pins spread over 64 um from the
# north-east corner. The spare clusters' control strip is drawn for the
# 506-row core in every trial.
s/^set core_rows .*/set core_rows            498/
s/^set core_sites .*/set core_sites           3486/
s/^set lane_band .*/set lane_band            {48.0 30.0 94.0 11.0}/
s/^set tree_band .*/set tree_band            {50.0 0.0 188.24 22.0}/
s/^    {rows   {u_src_buffer\.\*} .*/    {rows   {u_src_buffer.*}                                                {142.0 22.0 188.24 48.4}}/
s/^    {lookup {u_tag_lookup\.\*.*/    {lookup {u_tag_lookup.* u_miss_ctrl.* u_edge_input.* u_replay_queue.*} {0.0 0.0 48.0 48.4}}/
s/^set src_pin_width .*/set src_pin_width        64.0/
s/^set spare_control_boxes .*/set spare_control_boxes  {0.0 0.0 60.0 50.6 60.0 0.0 130.0 16.0 33.25 50.6 57.25 136.62}/
