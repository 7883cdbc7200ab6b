VERSION 5.8 ;
DESIGN link_group ;
END DESIGN
