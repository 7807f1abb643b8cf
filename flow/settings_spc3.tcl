# Pauridia-SPC3 layout settings, over the two-lane block's

# Floorplan
# The outline of the first synthesis at three lanes: 359 rows of 5,707 sites hold the cells, every flop at the
# scan flop's size, and the seven macros at 52.9%, in a 2:1 die
set core_rows 359
set core_sites 5707

# Macros, by instance name, west to east in each row: the third lane's table joins the north row
set macros_north {u_la_l1.* u_la_l5.* u_lane0.*u_sincos* u_lane1.*u_sincos* g_lane2.u_lane2.*u_sincos*}
