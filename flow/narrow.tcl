# crx_ingress_narrow: read after flow/settings.tcl, one plain value a line
# so that the floorplan check reads the same values

# outline
set die_width         117.504
set die_height        234.900
set die_aspect        2.0

# macro bands as shares of the 113.184 um core width
set parser_band       {0.00 0.257634}
set queue_band        {0.257634 0.570841}
set payload_band      {0.720791 0.929663}

# pins
set west_pin_band     {0.0859 0.9141}
set east_pin_bands    {0.103 0.431 0.569 0.897}
set pin_order_table   flow/pin_order_1.2.txt

# spare cells: seven columns put one in the middle band, x 66.8 to 83.7
set spare_columns     7
