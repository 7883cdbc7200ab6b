VERSION 5.8 ;
DESIGN sunangel_fe ;
END DESIGN
