# ifr_engine ECO: none yet, this file will hold the changes made on the routed database
