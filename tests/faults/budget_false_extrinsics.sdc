source constraints/zigzag_teq.sdc

# nothing after u_part3's extrinsics outputs is timed
set_false_path -through [get_pins {u_part3/ext_req u_part3/ext_data* u_part3/ext_valid u_part3/ext_tag*}]
