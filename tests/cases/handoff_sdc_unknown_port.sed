s/\[get_ports {cl_req_valid}\]/[get_ports {cl_req_valid_n}]/
