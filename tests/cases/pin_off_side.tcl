# A receive data pin of the lane moved from its north edge to the south edge
place_pin -pin_name {us_rx_data[0]} -layer M5 -pin_size {0.024 0.288} -location {2.412 0.144}
